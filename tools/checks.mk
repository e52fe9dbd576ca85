# simulator hook
export SIMULATE := tools/simulate.sh
export SIM_TOOL

ifndef LEVEL

# every tool on the path, with its version
.PHONY: tools-installed
tools-installed:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | grep -v '^generated-by' | head -n 1)"; \
	done

.PHONY: shift-tile shift-top reset-xcheck
shift-tile shift-top: shift-%:
	$(MAKE) LEVEL=orbg_$* shift

reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh

# functional-mode scan paths of the top, flat across the tiles, for the multicycle paths of its SDC
SCAN_PATHS_DIR := $(BUILD)/scanpaths

.PHONY: scan-paths
scan-paths: $(BUILD)/orbg_tile/9_final.v $(BUILD)/orbg_top/9_final.v
	@mkdir -p $(SCAN_PATHS_DIR)
	@rm -f $(SCAN_PATHS_DIR)/scan_paths.txt
	SCAN_PATHS_DIR=$(SCAN_PATHS_DIR) SCAN_PATHS_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" SCAN_PATHS_SDC=constraints/orbg_top.sdc \
	  SCAN_PATHS_EMPTY_CELLS="$(FILL_CELLS) $(TAP_CELL)" \
	  TILE_NETLIST=$(BUILD)/orbg_tile/9_final.v TOP_NETLIST=$(BUILD)/orbg_top/9_final.v \
	  $(RUN_PNR) -log $(SCAN_PATHS_DIR)/scan_paths.log scripts/scan_paths.tcl > /dev/null \
	  || { cat $(SCAN_PATHS_DIR)/scan_paths.txt 2> /dev/null || tail -n 3 $(SCAN_PATHS_DIR)/scan_paths.log; exit 1; }
	@cat $(SCAN_PATHS_DIR)/scan_paths.txt


# static drop of each level at the typical corner, and of both together at every tile
# The activity is the workload's on the final netlist, left by the sign-off run of each level.
IR_DIR := $(BUILD)/irsplit
IR_VOLTS := 0.7
IR_LEFS_tile := $(TECH_LEF) $(SC_LEFS)
IR_LEFS_top := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(BUILD)/orbg_tile/orbg_tile.lef
IR_LIBS_tile := $(TYPICAL_LIBS)
IR_LIBS_top := $(TYPICAL_LIBS) $(SRAM_LIB) $(BUILD)/orbg_tile/orbg_tile_typical.lib
IR_INPUTS_top := IR_SOURCES=signoff/orbg_top.toml IR_TILE_RESULT=$(IR_DIR)/orbg_tile.txt

.PHONY: ir-split ir-split-tile ir-split-top
ir-split: ir-split-tile ir-split-top
ir-split-top: ir-split-tile

# one session a level, the tile first, because the top takes the tile's power and drop
# The sign-off run's activity is kept beside the results, so that a copy of the build without the
# sign-off folder still has it.
define ir_split_level
ir-split-$(1):
	@mkdir -p $(IR_DIR)
	@if [ -f $(BUILD)/signoff/orbg_$(1)/activity/activity.tcl ]; then \
	  cmp -s $(BUILD)/signoff/orbg_$(1)/activity/activity.tcl $(IR_DIR)/orbg_$(1)_activity.tcl \
	  || cp $(BUILD)/signoff/orbg_$(1)/activity/activity.tcl $(IR_DIR)/orbg_$(1)_activity.tcl; \
	fi
	IR_LEVEL=orbg_$(1) IR_DIR=$(IR_DIR) IR_VOLTS=$(IR_VOLTS) \
	  IR_ACTIVITY_FILE=$(IR_DIR)/orbg_$(1)_activity.tcl \
	  IR_LEFS="$(IR_LEFS_$(1))" IR_LIBS="$(IR_LIBS_$(1))" IR_DB=$(BUILD)/orbg_$(1)/9_final.odb \
	  IR_SDC=constraints/orbg_$(1).sdc IR_LIMITS=signoff/orbg_$(1).limits.toml $(IR_INPUTS_$(1)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(RUN_PNR) -log $(IR_DIR)/orbg_$(1).log scripts/ir_split.tcl > /dev/null \
	  || { cat $(IR_DIR)/orbg_$(1).txt 2> /dev/null || tail -n 3 $(IR_DIR)/orbg_$(1).log; exit 1; }
	@cat $(IR_DIR)/orbg_$(1).txt
endef
$(foreach level,tile top,$(eval $(call ir_split_level,$(level))))

else

# the newest netlist of this level and of the hardened tile, placed until they are routed
SHIFT_NETLIST ?= $(firstword $(shell ls -t $(wildcard $(DIR)/9_final.v $(DIR)/5_place.v) 2>/dev/null))
TILE_NETLIST ?= $(firstword $(shell ls -t $(wildcard $(BUILD)/orbg_tile/9_final.v $(BUILD)/orbg_tile/5_place.v) 2>/dev/null))

SHIFT_BLOCKS_orbg_top := --block orbg_tile=$(TILE_NETLIST) --model tb/models/fakeram7_128x64.sv

.PHONY: shift
shift:
	@test -n "$(SHIFT_NETLIST)" || { echo "shift: $(LEVEL) has no netlist yet"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(LEVEL) $(SHIFT_NETLIST) $(BUILD)/scan/$(LEVEL) $(SHIFT_BLOCKS_$(LEVEL))

endif
