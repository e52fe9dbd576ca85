ifndef LEVEL

# flat timing of the top with every tile as its routed netlist
FLAT_DIR := $(BUILD)/flat
FLAT_SDC := constraints/orbg_top.sdc
FLAT_CORNERS := slow fast
FLAT_LIBS_slow := $(SLOW_LIBS) $(SRAM_LIB)
FLAT_LIBS_fast := $(FAST_LIBS) $(SRAM_LIB)
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF
FLAT_LEFS_orbg_tile := $(TECH_LEF) $(SC_LEFS)
FLAT_LEFS_orbg_top := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) $(BUILD)/orbg_tile/orbg_tile.lef

# Sign-off's parasitics serve only while its copy of the layout is the same as the build's, else the
# level is extracted here.
flat_spef = $(if $(shell cmp -s $(BUILD)/signoff/$(SIGNOFF_NAME_$(1))/layout/final.def $(LAYOUT_DIR_$(1))/9_final.def \
  && test -f $(BUILD)/signoff/$(SIGNOFF_NAME_$(1))/parasitics/$(2).spef && echo same),\
  $(BUILD)/signoff/$(SIGNOFF_NAME_$(1))/parasitics/$(2).spef,$(FLAT_DIR)/$(1)_$(2).spef)

$(FLAT_DIR)/orbg_tile_%.spef: $(LAYOUT_DIR_orbg_tile)/9_final.def scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_LEFS="$(FLAT_LEFS_orbg_tile)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(RUN_PNR) -log $(FLAT_DIR)/extract_orbg_tile_$*.log scripts/flat_timing.tcl > /dev/null

$(FLAT_DIR)/orbg_top_%.spef: $(LAYOUT_DIR_orbg_top)/9_final.def scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_LEFS="$(FLAT_LEFS_orbg_top)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(RUN_PNR) -log $(FLAT_DIR)/extract_orbg_top_$*.log scripts/flat_timing.tcl > /dev/null

.PHONY: flat $(addprefix flat-,$(FLAT_CORNERS))
flat: $(addprefix flat-,$(FLAT_CORNERS))

# one session a corner
define flat_corner
flat-$(1): $(call flat_spef,orbg_tile,$(FLAT_SPEF_$(1))) $(call flat_spef,orbg_top,$(FLAT_SPEF_$(1)))
	@mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$(1) FLAT_DIR=$(FLAT_DIR) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_SDC=$(FLAT_SDC) \
	  FLAT_EMPTY_CELLS="$(FILL_CELLS) $(TAP_CELL)" \
	  TILE_NETLIST=$(LAYOUT_DIR_orbg_tile)/9_final.v TOP_NETLIST=$(LAYOUT_DIR_orbg_top)/9_final.v \
	  TILE_SPEF=$$(word 1,$$^) TOP_SPEF=$$(word 2,$$^) \
	  $(RUN_PNR) -log $(FLAT_DIR)/flat_$(1).log scripts/flat_timing.tcl > /dev/null \
	  || { grep '^flat:' $(FLAT_DIR)/flat_$(1).log; exit 1; }
	@grep '^flat:' $(FLAT_DIR)/flat_$(1).log
	@cat $(FLAT_DIR)/flat_$(1).txt
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner,$(corner))))

# clock tree of each level, one session a corner
# The limits are in ps. The insertion delay is bounded at the slow corner only.
CLOCKS_DIR := $(BUILD)/clocks
CLOCKS_LEVELS := tile top
CLOCKS_LIMITS := CLOCKS_TILE_SKEW=30 CLOCKS_CORE_SKEW=60 CLOCKS_FABRIC_SKEW=60 CLOCKS_TILE_OFFSET=30
CLOCKS_MAX_INSERTION_slow := 400
CLOCKS_MAX_INSERTION_fast := none
CLOCKS_SDC_tile := constraints/orbg_tile.sdc
CLOCKS_SDC_top := constraints/orbg_top.sdc

.PHONY: clocks $(addprefix clocks-,$(CLOCKS_LEVELS))
clocks: $(addprefix clocks-,$(CLOCKS_LEVELS))

# the parasitics are those of the flat timing run
define clocks_corner
.PHONY: clocks-$(1)-$(2)
clocks-$(1): clocks-$(1)-$(2)
clocks-$(1)-$(2): $(call flat_spef,orbg_tile,$(FLAT_SPEF_$(2))) $(if $(filter top,$(1)),$(call flat_spef,orbg_top,$(FLAT_SPEF_$(2))))
	@mkdir -p $(CLOCKS_DIR)
	@rm -f $(CLOCKS_DIR)/$(1)_$(2).txt
	CLOCKS_LEVEL=$(1) CLOCKS_CORNER=$(2) CLOCKS_DIR=$(CLOCKS_DIR) CLOCKS_LIBS="$(FLAT_LIBS_$(2))" \
	  CLOCKS_SDC=$(CLOCKS_SDC_$(1)) CLOCKS_EMPTY_CELLS="$(FILL_CELLS) $(TAP_CELL)" \
	  $(CLOCKS_LIMITS) CLOCKS_MAX_INSERTION=$(CLOCKS_MAX_INSERTION_$(2)) \
	  TILE_NETLIST=$(LAYOUT_DIR_orbg_tile)/9_final.v TILE_SPEF=$$(word 1,$$^) \
	  $(if $(filter top,$(1)),TOP_NETLIST=$(LAYOUT_DIR_orbg_top)/9_final.v TOP_SPEF=$$(word 2,$$^)) \
	  $(RUN_PNR) -log $(CLOCKS_DIR)/$(1)_$(2).log scripts/clock_tree.tcl > /dev/null \
	  || { cat $(CLOCKS_DIR)/$(1)_$(2).txt 2> /dev/null || grep '^clocks:' $(CLOCKS_DIR)/$(1)_$(2).log; exit 1; }
	@cat $(CLOCKS_DIR)/$(1)_$(2).txt
endef
$(foreach level,$(CLOCKS_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call clocks_corner,$(level),$(corner)))))

endif
