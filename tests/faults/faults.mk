# usage: make -f Makefile -f tests/faults/faults.mk [LEVEL=orbg_tile|orbg_top] TARGET

ifndef LEVEL

.PHONY: slow-tile-output late-tile-clock

# Flat timing and the clock report read the sign-off run's parasitics while its layout is the build's,
# and extract their own where it is not (as in a copy without the sign-off folder), so the fault goes
# into whichever file they will read, extracted first if need be.
slow-tile-output: $(call flat_spef,orbg_tile,SS)
	python3 tests/faults/spef_net.py $< hit 100 10

late-tile-clock: $(call flat_spef,orbg_top,FF)
	python3 tests/faults/spef_net.py $< 'gen_tile[3].u_tile:core_clk' 30 1

else

.PHONY: pin-off-edge misplaced-tile unclocked-registers missing-strap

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

endif
