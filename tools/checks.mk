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
