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
	FLOW_HOME=$(FLOW_HOME) DESIGN_JSON=designs/orbg_top.json scripts/reset_xcheck.sh

# functional-mode scan paths of the top, flat across the tiles, for the multicycle paths of its SDC
SCAN_PATHS_DIR := $(BUILD)/scanpaths

.PHONY: scan-paths
scan-paths: $(LAYOUT_DIR_orbg_tile)/9_final.v $(LAYOUT_DIR_orbg_top)/9_final.v
	@mkdir -p $(SCAN_PATHS_DIR)
	@rm -f $(SCAN_PATHS_DIR)/scan_paths.txt
	SCAN_PATHS_DIR=$(SCAN_PATHS_DIR) SCAN_PATHS_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" SCAN_PATHS_SDC=constraints/orbg_top.sdc \
	  SCAN_PATHS_EMPTY_CELLS="$(FILL_CELLS) $(TAP_CELL)" \
	  TILE_NETLIST=$(LAYOUT_DIR_orbg_tile)/9_final.v TOP_NETLIST=$(LAYOUT_DIR_orbg_top)/9_final.v \
	  $(RUN_PNR) -log $(SCAN_PATHS_DIR)/scan_paths.log scripts/scan_paths.tcl > /dev/null \
	  || { cat $(SCAN_PATHS_DIR)/scan_paths.txt 2> /dev/null || tail -n 3 $(SCAN_PATHS_DIR)/scan_paths.log; exit 1; }
	@cat $(SCAN_PATHS_DIR)/scan_paths.txt


# static drop of each level at the typical corner, and of both together at every tile
IR_DIR := $(BUILD)/irsplit
IR_VOLTS := 0.7
IR_LEFS_tile := $(TECH_LEF) $(SC_LEFS)
IR_LEFS_top := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(BUILD)/orbg_tile/orbg_tile.lef
IR_LIBS_tile := $(TYPICAL_LIBS)
IR_LIBS_top := $(TYPICAL_LIBS) $(SRAM_LIB) $(BUILD)/orbg_tile/orbg_tile_typical.lib
IR_INPUTS_top := IR_SOURCES=signoff/orbg_top.toml IR_TILE_RESULT=$(IR_DIR)/orbg_tile.txt
IR_BLOCKS_top := --block orbg_tile=$(LAYOUT_DIR_orbg_tile)/9_final.v --model tb/models/fakeram7_128x64.sv
# Registers and the cells' sequential tables start at 0, as in the sign-off command's own workload run,
# so that no net spends the time before its reset in X.
IR_SIMULATION := -initreg 0 --x-initial 0

.PHONY: ir-split ir-split-tile ir-split-top
ir-split: ir-split-tile ir-split-top
ir-split-top: ir-split-tile

# one session a level, the tile first, because the top takes the tile's power and drop
# The activity is that of the level's workload run on its final netlist, simulated here rather than
# taken from a sign-off run, because every sign-off run empties its folder and the copies of the
# project that its faults check makes hold none of it. The run is redone when any file that it reads
# changes, and its stamp is kept as the activity's key, which the split checks against those files.
define ir_split_level
$(IR_DIR)/orbg_$(1)_workload.inputs: FORCE
	@mkdir -p $(IR_DIR)
	@{ FLOW_HOME=$(FLOW_HOME) python3 scripts/ir_workload.py orbg_$(1) $(LAYOUT_DIR_orbg_$(1))/9_final.v \
	  $(IR_DIR)/orbg_$(1)_workload $(IR_BLOCKS_$(1)) && $(SIM_TOOL) --version && echo '$(IR_SIMULATION)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(IR_DIR)/orbg_$(1)_activity.saif: $(IR_DIR)/orbg_$(1)_workload.inputs
	@rm -f $$@ $$@.new $(IR_DIR)/orbg_$(1)_activity.key
	bench=$$$$(cat $(IR_DIR)/orbg_$(1)_workload/bench.txt); \
	  $(SIMULATE) gates $$$$bench $(IR_DIR)/orbg_$(1)_workload/run.log $(IR_DIR)/orbg_$(1)_workload/sources.txt \
	  $(IR_DIR)/orbg_$(1)_workload/libraries.txt 1 $$$$(cat $(IR_DIR)/orbg_$(1)_workload/plusargs.txt) \
	  $(IR_SIMULATION) --activity $$@.new --activity-scope $$$$bench.dut \
	  || { tail -n 5 $(IR_DIR)/orbg_$(1)_workload/run.log; exit 1; }
	@grep -qx 'BENCH PASS' $(IR_DIR)/orbg_$(1)_workload/run.log && ! grep -q 'BENCH FAIL' $(IR_DIR)/orbg_$(1)_workload/run.log \
	  || { echo "ir-split: the workload run fails on the final netlist of orbg_$(1), see $(IR_DIR)/orbg_$(1)_workload/run.log"; exit 1; }
	@mv $$@.new $$@
	@cp $$< $(IR_DIR)/orbg_$(1)_activity.key

ir-split-$(1): $(IR_DIR)/orbg_$(1)_activity.saif
	IR_LEVEL=orbg_$(1) IR_DIR=$(IR_DIR) IR_VOLTS=$(IR_VOLTS) \
	  IR_ACTIVITY_FILE=$(IR_DIR)/orbg_$(1)_activity.saif IR_ACTIVITY_KEY=$(IR_DIR)/orbg_$(1)_activity.key \
	  IR_ACTIVITY_SCOPE=$$$$(cat $(IR_DIR)/orbg_$(1)_workload/bench.txt)/dut IR_NETLIST=$(LAYOUT_DIR_orbg_$(1))/9_final.v \
	  IR_LEFS="$(IR_LEFS_$(1))" IR_LIBS="$(IR_LIBS_$(1))" IR_DB=$(LAYOUT_DIR_orbg_$(1))/9_final.odb \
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
