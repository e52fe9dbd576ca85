# synthesis
SDC_FILE := constraints/orbg_top.sdc
BLACKBOXES := orbg_tile
TILE_VIEWS := $(BUILD)/orbg_tile
MACRO_LEFS := $(SRAM_LEF) $(TILE_VIEWS)/orbg_tile.lef
MACRO_LIBS := $(TILE_VIEWS)/orbg_tile_slow.lib $(SRAM_LIB)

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
PLACE_DENSITY := 0.60
PLACE_SEED := 1
