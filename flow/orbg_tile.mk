# synthesis
SDC_FILE := constraints/orbg_tile.sdc
BLACKBOXES :=
MACRO_LEFS :=
MACRO_LIBS :=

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
