# synthesis
SDC_FILE := constraints/orbg_top.sdc
BLACKBOXES := orbg_tile
TILE_VIEWS := $(BUILD)/orbg_tile
MACRO_LEFS := $(SRAM_LEF) $(TILE_VIEWS)/orbg_tile.lef
MACRO_LIBS := $(TILE_VIEWS)/orbg_tile_slow.lib $(SRAM_LIB)
MACRO_SLOW_LIBS := $(MACRO_LIBS)
MACRO_TYPICAL_LIBS := $(TILE_VIEWS)/orbg_tile_typical.lib $(SRAM_LIB)
MACRO_FAST_LIBS := $(TILE_VIEWS)/orbg_tile_fast.lib $(SRAM_LIB)

# floorplan
FLOORPLAN_SCRIPT := flow/top_floorplan.tcl
DIE_ASPECT := 2.0
DIE_MARGIN_X := 5.184
DIE_MARGIN_Y := 5.4
TILE_CHANNEL := 4.32
CORE_MARGIN := 2.16
MACRO_HALO := 2.16
SRAM_GAP := 30.24
SRAM_STACK_GAP := 10.8
SLOT_PREFIX := gen_slot
SLOT_WIDTH := 21.6
PIN_LAYER := M4
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7

# scan
SCAN_CHAINS := core_clk:16 fabric_clk:1
SCAN_SYNC_FIRST := _sync\.first_q

# power grid
PDN_SCRIPT := flow/top_pdn.tcl

# placement
PLACE_THREADS := 8
# The spine is 16% used, but the placer packs the logic between the SRAMs and slot bands 3 and 4 up to
# its target, and at 0.60 the rows above the SRAM gap overflowed the global route. At 0.50 that logic
# spreads into the free spine beside it.
PLACE_DENSITY := 0.50
PLACE_SEED := 1
# spare cells: a grid of 15 by 4 groups over the spine leaves every cell there within 25 um of one,
# and the control modules get two more each, about 1.1% of the standard-cell area. The configuration
# gets four, because the trial of the cap change on two left its last data bits' gates 15 to 21 um from
# their loads, with 7 ps of setup slack at the slow corner.
SPARE_REGION := spine
SPARE_GRID := 15 4
SPARE_EXTRA := u_config:4 u_ingress.u_parser:2 u_generator:2 u_collector:2 u_egress:2
# clock tree
# core_clk runs from the port on a designed trunk and H-tree to one tap a tile column (flow/top_clock.tcl),
# and the tree builder builds the local tree of each column below its tap, with the column's tile clock
# pins among the sinks, so that the tiles' own insertion delay is balanced against the spine registers.
# The SRAMs are hung on the register tree after it, aimed at the registers' mean arrival as the tree
# step estimates both.
CTS_TRUNK_SCRIPT := flow/top_clock.tcl
CTS_TRUNK_TILE := orbg_tile
CTS_TRUNK_SEGMENT := 130
CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_TRUNK_LAYERS := M6-M7
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_MAX_SLEW := 60
CTS_MAX_SKEW := 25
CTS_MAX_SINK_SLEW := 75
CTS_CLUSTER_SIZE := 24
CTS_CLUSTER_DIAMETER := 20
# Only the trunk gets the wider spacing, because leaf nets with it overflowed at the tiles' clock pins.
CTS_NDR := root_only
CTS_CLONE_GATES := 1
CTS_DETACHED_MACROS := fakeram7_128x64
CTS_DETACHED_PIN := clk
# Each SRAM is clocked through a clock gate of its own, so the gate's clock pin is the one taken off and
# hung on the tree, and the gate itself drives the SRAM's clock pin of about 25 fF. With a buffer ahead
# of an ICGx1 the pins came 50 to 80 ps after the registers' mean even on the tap nets, so the gate takes
# the tree net directly, and the cells tried for the SRAM's clock driver are the gate's sizes. Each is
# tried on each net near the gate, with the arrival read at the SRAM's pin.
CTS_MACRO_BUFFER := ICGx2_ASAP7_75t_SL ICGx1_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL \
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
CTS_MACRO_OFFSET := 0

# timing repair
# The hold margin is the fast hold aimed at in sign-off and flat timing, +8 ps, plus the 2.1 ps by which
# the flow reads more hold slack than both on the endpoints nearest it (make hold-study). The setup
# margin of 40 ps keeps the generator's rank registers above the 28.9 ps that run 007 leaves to this
# release.
SETUP_MARGIN := 40
HOLD_MARGIN := 11

# routing
ROUTE_THREADS := 8
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
# The router needs little reserve here, and 0.25 to 0.08 left one to 57 gcell edges over.
ROUTING_ADJUSTMENT := 0.05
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
# An SRAM's clock gate is sized again on the routed wires where its pin misses the registers' mean by more
# than this at either corner, which keeps the routed pins well within the 10 ps that the README aims at.
ECO_MACRO_CLOCK_BOUND := 6

# final layout
IMAGE_WIDTH := 640
# The SRAM abstract ships without a layout, so its cell stays empty in the GDS.
GDS_FILES += $(TILE_VIEWS)/final.gds
GDS_ALLOW_EMPTY := fakeram.*

# metal-only changes
# A patch's gates are mapped onto spares within this reach of the pins that they drive.
ECO_REACH := 30
# The cap change of release 1.2.1, whose patch make eco-cap-patch writes from a routed base: the header's
# cap field is bits 27:16 of the ingress FIFO's head word, and a control packet with a cap above the
# limit sets the limit.
ECO_CAP_FIELD := u_ingress.u_fifo.head_word_q
ECO_CAP_LSB := 16
ECO_CAP_REGISTER := u_config.cap_q
ECO_CAP_WIDTH := 12
ECO_CAP_LIMIT := 3072
