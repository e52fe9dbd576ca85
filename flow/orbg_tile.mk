# synthesis
SDC_FILE := constraints/orbg_tile.sdc
BLACKBOXES :=
MACRO_LEFS :=
MACRO_LIBS :=
MACRO_SLOW_LIBS :=
MACRO_FAST_LIBS :=

# floorplan
FLOORPLAN_SCRIPT := flow/tile_floorplan.tcl
CORE_UTILIZATION := 64
PLACE_GROWTH := 6
CORE_MARGIN := 1.08
PIN_LAYER := M5
# M1 carries the cell pins and rails, so signal routes start on M2
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6

# scan
SCAN_CHAINS := core_clk:3
SCAN_SYNC_FIRST :=

# power grid
PDN_SCRIPT := flow/tile_pdn.tcl

# placement
PLACE_DENSITY := 0.70
PLACE_SEED := 1
# spare cells: twelve groups of fourteen cells on a grid over the core, which spreads them over the
# register file and the hit logic, about 0.9% of the standard-cell area
SPARE_REGION := core
SPARE_GRID := 4 3
SPARE_EXTRA :=

# clock tree
# The skew bound keeps the registers on the port paths within 30 ps of the mean arrival. A sink slew
# of 75 ps at the slow corner is about 50 ps at the typical one.
# SLVT buffers and clusters of up to 40 registers over 40 um take the tree's insertion delay from 194 to
# 157 ps at the tree step, because each gate's 64 registers are spread over the register file and smaller
# clusters added a level below every gate. The top's tree is balanced against this delay.
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW := 20
CTS_MAX_SINK_SLEW := 75
CTS_CLUSTER_SIZE := 40
CTS_CLUSTER_DIAMETER := 40
CTS_NDR := half
CTS_CLONE_GATES := 0
CTS_DETACHED_MACROS :=
CTS_DETACHED_PIN :=
CTS_MACRO_BUFFER :=
CTS_MACRO_OFFSET :=
CTS_TRUNK_SCRIPT :=

# timing repair
# Hold gets 10 ps in hand, because flat timing at the top read hold inside a block 4 to 6 ps worse.
SETUP_MARGIN := 10
HOLD_MARGIN := 10

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
ROUTING_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64

# timing repair after routing
# the repair's own hold buffer, used again for the endpoints that it leaves
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
# A mended endpoint keeps this much setup slack above the margin, about the buffer's delay at the slow corner.
ECO_HOLD_SETUP_RESERVE := 40
# The router may stop twice on a pin without an access point before the stage gives up.
ECO_ROUTE_TRIES := 3
# The report names at most this many cells of each kind of change.
ECO_LISTED_CELLS := 40
