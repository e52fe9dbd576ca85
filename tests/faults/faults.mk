# usage: make -f Makefile -f tests/faults/faults.mk [LEVEL=orbg_tile|orbg_top] TARGET

ifndef LEVEL

.PHONY: slow-tile-output late-tile-clock

# Flat timing and the clock report read the sign-off run's parasitics while its layout is the build's,
# and extract their own where it is not (as in a copy without the sign-off folder), so the fault goes
# into whichever file they will read, extracted first if need be.
slow-tile-output: $(call flat_spef,orbg_tile,SS)
	python3 tests/faults/spef_net.py $< hit 1000 100

late-tile-clock: $(call flat_spef,orbg_top,FF)
	python3 tests/faults/spef_net.py $< 'gen_tile[3].u_tile:core_clk' 30 1

else

.PHONY: pin-off-edge misplaced-tile unclocked-registers missing-strap eco-tight-clock

# one router session that damages a built database in place
define damage
	test -s $(1) || { echo "fault: $(1) is missing"; exit 1; }
	FAULT_DB=$(1) INPUT_DB=$(1) $(2) $(RUN_PNR) -log $(DIR)/fault_$@.log tests/faults/$(3) > /dev/null \
	  || { tail -n 5 $(DIR)/fault_$@.log; exit 1; }
	@grep '^fault:' $(DIR)/fault_$@.log
endef

pin-off-edge:
	$(call damage,$(DIR)/5_place.odb,FAULT_PIN=hit,pin_off_edge.tcl)

misplaced-tile:
	$(call damage,$(DIR)/5_place.odb,FAULT_INSTANCE='gen_tile[1].u_tile' FAULT_SHIFT_UM=6.0,misplaced_macro.tcl)

unclocked-registers:
	$(call damage,$(DIR)/5_place.odb,FAULT_REGISTERS='$(FAULT_REGISTERS)',unclocked_registers.tcl)

missing-strap:
	$(call damage,$(DIR)/9_final.odb,FAULT_NET=VDD FAULT_LAYER=M9,missing_strap.tcl)

# the ECO stage on a copy of the routed layout, against a core clock that no repair can reach
# The stage must stop with "eco: FAIL", so this rule fails with it, and the real 8_eco.odb stays as it is.
ECO_FAULT_DIR := $(DIR)/fault_eco
ECO_FAULT_SDC := $(ECO_FAULT_DIR)/$(notdir $(SDC_FILE))
ECO_FAULT_PERIOD := 500

eco-tight-clock:
	test -s $(DIR)/8_route.odb || { echo "fault: $(DIR)/8_route.odb is missing"; exit 1; }
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)
	sed 's/-name core_clk -period 678 /-name core_clk -period $(ECO_FAULT_PERIOD) /' $(SDC_FILE) > $(ECO_FAULT_SDC)
	grep -q -e '-name core_clk -period $(ECO_FAULT_PERIOD) ' $(ECO_FAULT_SDC) \
	  || { echo "fault: $(SDC_FILE) has no core_clk period of 678 ps"; exit 1; }
	cp $(DIR)/8_route.odb $(ECO_FAULT_DIR)/8_route.odb
	@echo "fault: core_clk at $(ECO_FAULT_PERIOD) ps in $(ECO_FAULT_SDC)"
	STAGE_DIR=$(ECO_FAULT_DIR) SDC_FILE=$(ECO_FAULT_SDC) INPUT_DB=$(ECO_FAULT_DIR)/8_route.odb $(ECO_ENV) \
	  $(RUN_PNR_ROUTE) -log $(ECO_FAULT_DIR)/8_eco.log flow/eco.tcl > /dev/null \
	  || { grep '^eco:' $(ECO_FAULT_DIR)/8_eco.log || tail -n 5 $(ECO_FAULT_DIR)/8_eco.log; exit 1; }
	@grep '^eco:' $(ECO_FAULT_DIR)/8_eco.log

endif
