FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
BUILD := build

include tools/tools.mk
include flow/platform.mk

# the layout of each level that the project's checks read, and the sign-off run of each
# ECO_STAGE names the levels whose metal-only change is made, from the patch file that ECO_PATCH names,
# and then stands for them.
ECO_STAGE ?=
LAYOUT_DIR_orbg_tile = $(BUILD)/$(if $(filter orbg_tile,$(ECO_STAGE)),eco/)orbg_tile
LAYOUT_DIR_orbg_top = $(BUILD)/$(if $(filter orbg_top,$(ECO_STAGE)),eco/)orbg_top
SIGNOFF_NAME_orbg_tile = orbg_tile$(if $(filter orbg_tile,$(ECO_STAGE)),_eco)
SIGNOFF_NAME_orbg_top = orbg_top$(if $(filter orbg_top,$(ECO_STAGE)),_eco)

.PHONY: all tile top FORCE
FORCE:

ifndef LEVEL

all: top

tile:
	$(MAKE) LEVEL=orbg_tile gds views

# The top of a release with a metal-only change is its base, built as it was released, and then the
# change on it.
top: tile
	$(MAKE) LEVEL=orbg_top ECO_STAGE= gds views
	$(if $(filter orbg_top,$(ECO_STAGE)),$(MAKE) LEVEL=orbg_top gds views)

# every level to GDS, then the sign-off command on each, the tile first, and the project's own checks
# The top's faults check runs the tile power check on a copy, which needs the workload activity first.
# Every step runs even after a failure, so that one run lists every miss, and the target fails at the end.
# Only the project checks' line calls make, so that make -n runs no sign-off.
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
# SIGNOFF_ARGS=--release gives both runs the release bars
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: top
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) tile-power-inputs || echo "tile power inputs" >> $(SIGNOFF_FAILED)
	mkdir -p $(BUILD)/signoff && { signoff run signoff/$(SIGNOFF_NAME_orbg_tile).toml -j 4 $(SIGNOFF_ARGS) 2>&1 \
	  || echo "sign-off run of $(SIGNOFF_NAME_orbg_tile)" >> $(SIGNOFF_FAILED); } | tee $(BUILD)/signoff/$(SIGNOFF_NAME_orbg_tile).out
	mkdir -p $(BUILD)/signoff && { signoff run signoff/$(SIGNOFF_NAME_orbg_top).toml -j 4 $(SIGNOFF_ARGS) 2>&1 \
	  || echo "sign-off run of $(SIGNOFF_NAME_orbg_top)" >> $(SIGNOFF_FAILED); } | tee $(BUILD)/signoff/$(SIGNOFF_NAME_orbg_top).out
	$(MAKE) -k check-tile check-top paths-tile paths-top shift-tile shift-top reset-xcheck flat clocks ir-split \
	  scan-paths handoff || echo "project checks" >> $(SIGNOFF_FAILED)
	$(MAKE) tile-power-check tile-power-report || echo "tile power counted by the top" >> $(SIGNOFF_FAILED)
	python3 scripts/check_route.py orbg_tile $(LAYOUT_DIR_orbg_tile) || echo "route check of orbg_tile" >> $(SIGNOFF_FAILED)
	python3 scripts/check_route.py orbg_top $(LAYOUT_DIR_orbg_top) || echo "route check of orbg_top" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi

# hand-off package: the views of both levels, the tile first, then the model and the sign-off record
# The record is the report and the last output line of each level's last whole sign-off run, which
# make signoff keeps in build/signoff/<level>.out. It must be a PASS of the packaged layouts.
HANDOFF_ROOT ?= $(BUILD)/handoff
HANDOFF_LEVELS := orbg_tile orbg_top
MODEL_CASE := hits
MODEL_COMMAND := python3 model_case.py $(MODEL_CASE).in.hex $(MODEL_CASE).out.hex
MODEL_FILES := orbg_model.py model_case.py $(MODEL_CASE).in.hex $(MODEL_CASE).out.hex cases.rst RUN.txt
RECORD_FILES := $(foreach level,$(HANDOFF_LEVELS),$(level)_report.json $(level)_verdict.txt)

.PHONY: handoff handoff-model handoff-record handoff-check
handoff:
	$(MAKE) LEVEL=orbg_tile handoff
	$(MAKE) LEVEL=orbg_top handoff
	$(MAKE) handoff-model handoff-record

# The command of RUN.txt is run as written, from the package folder, and its output is quoted there.
MODEL_ROOT := .

handoff-model:
	rm -rf $(HANDOFF_ROOT)/model
	mkdir -p $(HANDOFF_ROOT)/model $(HANDOFF_ROOT)/work
	cp $(MODEL_ROOT)/model/orbg_model.py scripts/model_case.py $(MODEL_ROOT)/tests/cases/$(MODEL_CASE).in.hex \
	  $(MODEL_ROOT)/tests/cases/$(MODEL_CASE).out.hex $(HANDOFF_ROOT)/model
	cp $(MODEL_ROOT)/tests/cases/README.rst $(HANDOFF_ROOT)/model/cases.rst
	cd $(HANDOFF_ROOT)/model && $(MODEL_COMMAND) > ../work/model.out 2>&1 || { cat ../work/model.out; exit 1; }
	@cat $(HANDOFF_ROOT)/work/model.out
	@{ echo "Reference model"; \
	  echo; \
	  echo "orbg_model.py is the bit-exact model of orbg_top at its two stream ports, and needs Python 3 with its"; \
	  echo "standard library only. model_case.py plays one case file from the reset state and prints each result."; \
	  echo "Given the expected file too, it compares every result beat and exits 1 on a difference. Run from this"; \
	  echo "folder:"; \
	  echo; \
	  echo "    $(MODEL_COMMAND)"; \
	  echo; \
	  echo "which prints:"; \
	  echo; \
	  sed 's/^/    /' $(HANDOFF_ROOT)/work/model.out; \
	  echo; \
	  echo "Every case of tests/cases whose start state is reset runs the same way, as NAME.in.hex and NAME.out.hex."; \
	  echo "cases.rst, a copy of tests/cases/README.rst, gives the file formats and the start state of each case."; \
	} > $(HANDOFF_ROOT)/model/RUN.txt
	$(PYTHON_EXE) scripts/handoff.py manifest $(HANDOFF_ROOT)/model $(MODEL_FILES)

handoff-record:
	rm -rf $(HANDOFF_ROOT)/signoff
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON_EXE) scripts/handoff.py record $(HANDOFF_ROOT) $(level) \
	  $(BUILD)/signoff/$(SIGNOFF_NAME_$(level))/report.json $(BUILD)/signoff/$(SIGNOFF_NAME_$(level)).out \
	  --name $(SIGNOFF_NAME_$(level)) --layout $(LAYOUT_DIR_$(level)) || { rm -rf $(HANDOFF_ROOT)/signoff; exit 1; };)
	$(PYTHON_EXE) scripts/handoff.py manifest $(HANDOFF_ROOT)/signoff $(RECORD_FILES)

# every folder of a package against its MANIFEST, and the record against the packaged layouts
handoff-check:
	$(MAKE) LEVEL=orbg_tile handoff-check
	$(MAKE) LEVEL=orbg_top handoff-check
	$(PYTHON_EXE) scripts/handoff.py check $(HANDOFF_ROOT)/model $(MODEL_FILES)
	$(PYTHON_EXE) scripts/handoff.py check $(HANDOFF_ROOT)/signoff $(RECORD_FILES)
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON_EXE) scripts/handoff.py verify $(HANDOFF_ROOT) $(level) \
	  --name $(SIGNOFF_NAME_$(level)) --layout $(LAYOUT_DIR_$(level)) || exit 1;)

# the top placed at the release density and at a second one, which routes without overflow too, each in
# a build folder of its own so that both are extracted alike, and the largest core_clk insertion of both
# layouts, which the designed trunk must hold within 10 ps (the base: a metal-only change keeps the tree)
STABILITY_DENSITIES := 0.50 0.55

.PHONY: clocks-stability
clocks-stability: top
	for density in $(STABILITY_DENSITIES); do \
	  mkdir -p $(BUILD)/density_$$density && ln -sfn $(abspath $(BUILD))/orbg_tile $(BUILD)/density_$$density/orbg_tile && \
	  $(MAKE) BUILD=$(BUILD)/density_$$density ECO_STAGE= LEVEL=orbg_top final PLACE_DENSITY=$$density && \
	  $(MAKE) BUILD=$(BUILD)/density_$$density ECO_STAGE= clocks-top-slow || exit 1; \
	done
	python3 scripts/compare_insertion.py $(foreach density,$(STABILITY_DENSITIES),$(BUILD)/density_$(density)/clocks/top_slow.txt) 10

# the stand-in patch as a metal-only change of the routed top, in a build folder of its own
# The routed top and the tile's views are copied in, so that the trial writes nothing to the build. The
# stand-in keeps the function, so the patched layout must equal the copy's netlist and keep M5 and above
# and every placement.
ECO_TRIAL_BUILD ?= $(BUILD)/eco_standin
ECO_STANDIN := tests/cases/eco_standin.txt
ECO_STANDIN_BASE := 9_final.odb 9_final_spares.csv final.def 1_synth.v
ECO_STANDIN_VIEWS := orbg_tile.lef orbg_tile_slow.lib orbg_tile_typical.lib orbg_tile_fast.lib final.gds

.PHONY: eco-standin
eco-standin:
	mkdir -p $(ECO_TRIAL_BUILD)/orbg_top $(ECO_TRIAL_BUILD)/orbg_tile
	rm -rf $(ECO_TRIAL_BUILD)/eco
	cp $(addprefix $(BUILD)/orbg_top/,$(ECO_STANDIN_BASE)) $(ECO_TRIAL_BUILD)/orbg_top
	cp $(addprefix $(BUILD)/orbg_tile/,$(ECO_STANDIN_VIEWS)) $(ECO_TRIAL_BUILD)/orbg_tile
	$(MAKE) BUILD=$(ECO_TRIAL_BUILD) LEVEL=orbg_top ECO_STAGE=orbg_top ECO_PATCH=$(ECO_STANDIN) final
	cp $(ECO_TRIAL_BUILD)/eco/orbg_top/9_final.def $(ECO_TRIAL_BUILD)/eco/orbg_top/final.def
	signoff run tests/cases/eco_standin.toml -D trial=$(ECO_TRIAL_BUILD) --only frozen,equiv -j 4 \
	  --out $(ECO_TRIAL_BUILD)/signoff_trial

# hold study of the top: the hold cells by the pin that their chain ends at, and the flow's hold slack
# against the sign-off run's and flat timing's on the same endpoints, from which the hold margin is set
HOLD_DIR := $(BUILD)/holdstudy
HOLD_WINDOW := 30

.PHONY: hold-study
hold-study:
	$(MAKE) LEVEL=orbg_top HOLD_DIR=$(HOLD_DIR) HOLD_WINDOW=$(HOLD_WINDOW) hold-study-flow
	FLAT_HOLD_WINDOW=$(HOLD_WINDOW) $(MAKE) flat-fast
	python3 scripts/hold_study.py $(HOLD_DIR)/flow_fast.tsv $(HOLD_DIR)/hold_cells.tsv \
	  $(BUILD)/signoff/$(SIGNOFF_NAME_orbg_top)/timing/func/FF/sta.tsv $(BUILD)/flat/flat_fast_hold.tsv $(HOLD_WINDOW) \
	  $(HOLD_DIR)/hold_study.rst

# one rule a stage, since a pattern rule with several targets would count them all made by its first
LEVEL_TARGETS := synth floorplan scan pdn place cts grt route eco final gds views image check paths early
$(foreach target,$(LEVEL_TARGETS),$(eval $(target)-%: ; $$(MAKE) LEVEL=orbg_$$* $(target)))

else

include flow/$(LEVEL).mk
# With the level named in ECO_STAGE, its last stages are the metal-only change on its routed base, in a
# folder of their own, and the views, GDS and hand-off are made from the patched layout.
BASE_DIR := $(BUILD)/$(LEVEL)
ECO_LEVEL := $(filter $(LEVEL),$(ECO_STAGE))
ifeq ($(ECO_LEVEL),)
DIR := $(BASE_DIR)
else
DIR := $(BUILD)/eco/$(LEVEL)
endif
DESIGN_JSON := designs/$(LEVEL).json
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) is missing)
endif
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export DESIGN := $(LEVEL)
export STAGE_DIR := $(DIR)
export SIGNOFF_SDC_DIR := /opt/signoff
export PLATFORM_DIR TECH_LEF SC_LEFS SLOW_LIBS MACRO_LEFS MACRO_LIBS DONT_USE_CELLS TAP_CELL THREADS
export RTL_FILES SDC_FILE BLACKBOXES SYNTH_EFFORT
export CORE_UTILIZATION PLACE_GROWTH CORE_MARGIN PIN_LAYER SIGNAL_LAYERS CLOCK_LAYERS
export DIE_ASPECT DIE_MARGIN_X DIE_MARGIN_Y TILE_CHANNEL MACRO_HALO SRAM_GAP SRAM_STACK_GAP SLOT_PREFIX SLOT_WIDTH
export SCAN_CHAINS SCAN_SYNC_FIRST PLACE_DENSITY PLACE_SEED SPARE_REGION SPARE_GRID SPARE_EXTRA
export CORNERS TYPICAL_LIBS FAST_LIBS MACRO_SLOW_LIBS MACRO_FAST_LIBS
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_NDR
export CTS_DETACHED_MACROS CTS_DETACHED_PIN CTS_MACRO_BUFFER CTS_MACRO_OFFSET SETUP_MARGIN HOLD_MARGIN
export CTS_CLONE_GATES CTS_TRUNK_SCRIPT CTS_TRUNK_TILE CTS_TRUNK_SEGMENT CTS_TRUNK_BUFFER CTS_TRUNK_LAYERS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS
export SYNTH_LIBS := $(SLOW_LIBS)
export LIBS := $(SLOW_LIBS)

.PHONY: synth floorplan scan pdn place cts grt route eco final gds views image check paths early hold-study-flow
synth: $(DIR)/1_synth.v
floorplan: $(DIR)/2_floorplan.odb
scan: $(DIR)/3_scan.odb
pdn: $(DIR)/4_pdn.odb
place: $(DIR)/5_place.odb
cts: $(DIR)/6_cts.odb
grt: $(DIR)/7_grt.odb
route: $(DIR)/8_route.odb
eco: $(DIR)/8_eco.odb
final: $(DIR)/9_final.odb
gds: $(DIR)/final.gds
views: $(DIR)/$(LEVEL).lef
image: $(BUILD)/$(LEVEL).png

# content stamps
# A stage depends on the hash of its input files and settings, which is rewritten only when it changes,
# so a stage is redone after a change of content and never after a bare change of date.
define stamp
	@mkdir -p $(DIR)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_INPUTS := flow/load.tcl $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(MACRO_LIBS) $(SDC_FILE)
LAYOUT_SETTINGS := DONT_USE_CELLS THREADS

# synthesis
$(DIR)/1_synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(MACRO_LIBS),RTL_FILES BLACKBOXES DONT_USE_CELLS SYNTH_EFFORT THREADS)

$(DIR)/1_synth.v: $(DIR)/1_synth.inputs
	$(RUN_SYNTH) > $(DIR)/1_synth.log 2>&1 || { tail -20 $(DIR)/1_synth.log; exit 1; }

# floorplan
$(DIR)/2_floorplan.inputs: $(DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPT) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) CORE_UTILIZATION PLACE_GROWTH CORE_MARGIN PIN_LAYER DIE_ASPECT DIE_MARGIN_X DIE_MARGIN_Y TILE_CHANNEL MACRO_HALO SRAM_GAP SRAM_STACK_GAP SLOT_PREFIX SLOT_WIDTH)

$(DIR)/2_floorplan.odb: $(DIR)/2_floorplan.inputs
	$(RUN_PNR) -log $(DIR)/2_floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null

# scan flop swap
$(DIR)/3_scan.inputs: $(DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(DIR)/3_scan.odb: $(DIR)/3_scan.inputs
	INPUT_DB=$(DIR)/2_floorplan.odb $(RUN_PNR) -log $(DIR)/3_scan.log flow/scan.tcl > /dev/null

# power grid
$(DIR)/4_pdn.inputs: $(DIR)/3_scan.odb FORCE
	$(call stamp,$< $(PDN_SCRIPT) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(DIR)/4_pdn.odb: $(DIR)/4_pdn.inputs
	INPUT_DB=$(DIR)/3_scan.odb $(RUN_PNR) -log $(DIR)/4_pdn.log $(PDN_SCRIPT) > /dev/null

# placement
$(DIR)/5_place.inputs: $(DIR)/4_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/stitch.tcl flow/spares.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS SCAN_SYNC_FIRST PLACE_DENSITY PLACE_SEED PLACE_THREADS SPARE_REGION SPARE_GRID SPARE_EXTRA CTS_TRUNK_TILE)

$(DIR)/5_place.odb: $(DIR)/5_place.inputs
	INPUT_DB=$(DIR)/4_pdn.odb $(RUN_PNR_PLACE) -log $(DIR)/5_place.log flow/place.tcl > /dev/null

# clock tree, global and detailed route, fill, at the slow and fast corners
CORNER_INPUTS := flow/corners.tcl $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) $(SDC_FILE)
CORNER_SETTINGS := DONT_USE_CELLS CORNERS SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN ROUTE_THREADS

$(DIR)/6_cts.inputs: $(DIR)/5_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(CTS_TRUNK_SCRIPT) $(CORNER_INPUTS),$(CORNER_SETTINGS) CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_NDR CTS_CLONE_GATES CTS_DETACHED_MACROS CTS_DETACHED_PIN CTS_MACRO_BUFFER CTS_MACRO_OFFSET CTS_TRUNK_SCRIPT CTS_TRUNK_TILE CTS_TRUNK_SEGMENT CTS_TRUNK_BUFFER CTS_TRUNK_LAYERS)

$(DIR)/6_cts.odb: $(DIR)/6_cts.inputs
	INPUT_DB=$(DIR)/5_place.odb $(RUN_PNR_ROUTE) -log $(DIR)/6_cts.log flow/cts.tcl > /dev/null

$(DIR)/7_grt.inputs: $(DIR)/6_cts.odb FORCE
	$(call stamp,$< flow/grt.tcl $(CORNER_INPUTS),$(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT)

$(DIR)/7_grt.odb: $(DIR)/7_grt.inputs
	INPUT_DB=$(DIR)/6_cts.odb $(RUN_PNR_ROUTE) -log $(DIR)/7_grt.log flow/grt.tcl > /dev/null

$(DIR)/8_route.inputs: $(DIR)/7_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(CORNER_INPUTS),$(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ITERATIONS)

$(DIR)/8_route.odb: $(DIR)/8_route.inputs
	INPUT_DB=$(DIR)/7_grt.odb $(RUN_PNR_ROUTE) -log $(DIR)/8_route.log flow/route.tcl > /dev/null

# timing repair on the extracted layout, with a route of the touched nets only
# The stage leaves no database when a violation remains, so that the final stage cannot run on it.
ECO_SETTINGS := ECO_HOLD_BUFFER ECO_HOLD_SETUP_RESERVE ECO_ROUTE_TRIES ECO_LISTED_CELLS ECO_MACRO_CLOCK_BOUND
ECO_ENV = $(foreach name,$(ECO_SETTINGS),$(name)='$($(name))')

$(DIR)/8_eco.inputs: $(DIR)/8_route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(CORNER_INPUTS),$(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ITERATIONS $(ECO_SETTINGS) \
	  CTS_DETACHED_MACROS CTS_DETACHED_PIN CTS_MACRO_BUFFER CTS_MACRO_OFFSET)

$(DIR)/8_eco.odb: $(DIR)/8_eco.inputs
	rm -f $@
	INPUT_DB=$(DIR)/8_route.odb $(ECO_ENV) $(RUN_PNR_ROUTE) -log $(DIR)/8_eco.log flow/eco.tcl > /dev/null \
	  || { grep '^eco:' $(DIR)/8_eco.log || tail -n 5 $(DIR)/8_eco.log; rm -f $@; exit 1; }
	@grep '^eco:' $(DIR)/8_eco.log

ifeq ($(ECO_LEVEL),)
$(DIR)/9_final.inputs: $(DIR)/8_eco.odb FORCE
	$(call stamp,$< flow/final.tcl flow/spare_check.tcl $(CORNER_INPUTS),$(CORNER_SETTINGS) FILL_CELLS)

$(DIR)/9_final.odb: $(DIR)/9_final.inputs
	INPUT_DB=$(DIR)/8_eco.odb $(RUN_PNR_ROUTE) -log $(DIR)/9_final.log flow/final.tcl > /dev/null
else
$(DIR)/9_final.odb: $(DIR)/eco.done
endif

# layout merged with the cells' own GDS
# KLayout looks for a relative LEF path beside the DEF, so every LEF is given with its full path.
$(DIR)/final.inputs: $(DIR)/9_final.odb FORCE
	$(call stamp,$(DIR)/9_final.def flow/gds.py $(GDS_FILES) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS),GDS_ALLOW_EMPTY)

$(DIR)/final.gds: $(DIR)/final.inputs
	cp $(DIR)/9_final.def $(DIR)/final.def
	LEF_FILES="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS))" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(PYTHON_EXE) flow/gds.py $(LEVEL) $(DIR)/final.def $@ $(GDS_FILES) > $(DIR)/final_gds.log 2>&1 || { cat $(DIR)/final_gds.log; exit 1; }

# abstract and timing views of the routed block, one session a corner
# The views are timed without the port drivers, which write_timing_model would count into every arc.
# Hardened blocks are timed by their view of the same corner, and the SRAM by its typical view at every corner.
$(DIR)/views.inputs: $(DIR)/9_final.odb FORCE
	$(call stamp,$< flow/views.tcl $(LAYOUT_INPUTS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_TYPICAL_LIBS) $(MACRO_FAST_LIBS),$(LAYOUT_SETTINGS))

$(DIR)/$(LEVEL).lef: $(DIR)/views.inputs
	grep -v set_driving_cell $(SDC_FILE) > $(DIR)/views.sdc
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS)"; macros="$(MACRO_SLOW_LIBS)";; \
	    typical) libs="$(TYPICAL_LIBS)"; macros="$(MACRO_TYPICAL_LIBS)";; \
	    fast) libs="$(FAST_LIBS)"; macros="$(MACRO_FAST_LIBS)";; \
	  esac; \
	  INPUT_DB=$(DIR)/9_final.odb SDC_FILE=$(DIR)/views.sdc VIEW_CORNER=$$corner LIBS="$$libs" MACRO_LIBS="$$macros" \
	    $(RUN_PNR) -log $(DIR)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

# hand-off views
# The integrator's files are copied or written into a folder of their own, with a manifest of their
# hashes. The Liberty sessions run one a corner, each against the corner before it. The routed
# database is the router's own format, and the DEF written with it is the layout that other tools read.
HANDOFF_ROOT ?= $(BUILD)/handoff
HANDOFF_DIR := $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_WORK := $(HANDOFF_ROOT)/work/$(LEVEL)
HANDOFF_VIEWS := $(DIR)/$(LEVEL).lef $(foreach corner,slow typical fast,$(DIR)/$(LEVEL)_$(corner).lib)
HANDOFF_CONFIG := signoff/$(SIGNOFF_NAME_$(LEVEL)).toml
HANDOFF_BUMPS := $(if $(filter orbg_top,$(LEVEL)),$(LEVEL)_bumps.csv)
HANDOFF_FILES := $(LEVEL).odb $(LEVEL).def $(LEVEL).gds $(notdir $(HANDOFF_VIEWS)) $(LEVEL).v \
  $(LEVEL)_slow.spef $(LEVEL)_fast.spef $(LEVEL)_func.sdc $(LEVEL)_shift.sdc $(LEVEL)_pins.csv $(HANDOFF_BUMPS) \
  $(LEVEL)_checks.txt $(LEVEL)_spares.csv

$(HANDOFF_WORK)/handoff.inputs: $(DIR)/final.gds $(DIR)/$(LEVEL).lef FORCE
	@mkdir -p $(HANDOFF_WORK)
	$(call stamp,$(DIR)/9_final.odb $(DIR)/9_final.def $(DIR)/9_final.v $(DIR)/final.gds $(DIR)/9_final_spares.csv $(HANDOFF_VIEWS) $(DIR)/views.sdc flow/handoff.tcl scripts/handoff.py $(HANDOFF_CONFIG) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) PIN_LAYER HANDOFF_FILES)

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_WORK)/handoff.inputs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(DIR)/9_final.odb $(HANDOFF_DIR)/$(LEVEL).odb
	cp $(DIR)/9_final.def $(HANDOFF_DIR)/$(LEVEL).def
	cp $(DIR)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(DIR)/9_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(DIR)/9_final_spares.csv $(HANDOFF_DIR)/$(LEVEL)_spares.csv
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)
	$(if $(HANDOFF_BUMPS),$(PYTHON_EXE) scripts/handoff.py bumps $(HANDOFF_CONFIG) $(HANDOFF_DIR)/$(LEVEL).lef \
	  $(HANDOFF_DIR)/$(HANDOFF_BUMPS) > $(HANDOFF_WORK)/bumps.log || { cat $(HANDOFF_WORK)/bumps.log; exit 1; })
	$(if $(HANDOFF_BUMPS),@cat $(HANDOFF_WORK)/bumps.log)
	INPUT_DB=$(DIR)/9_final.odb VIEW_SDC=$(DIR)/views.sdc HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(RUN_PNR) -log $(HANDOFF_WORK)/layout.log flow/handoff.tcl > /dev/null \
	  || { grep '^handoff:' $(HANDOFF_WORK)/layout.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/layout.log
	slower=; for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_SLOWER=$$slower LAYOUT_CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(RUN_PNR) -log $(HANDOFF_WORK)/liberty_$$corner.log flow/handoff.tcl > /dev/null; \
	  status=$$?; grep '^handoff:' $(HANDOFF_WORK)/liberty_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	  slower=$(HANDOFF_WORK)/clock_to_output_$$corner.txt; \
	done
	grep -h '^handoff:' $(if $(HANDOFF_BUMPS),$(HANDOFF_WORK)/bumps.log) $(HANDOFF_WORK)/layout.log \
	  $(foreach corner,slow typical fast,$(HANDOFF_WORK)/liberty_$(corner).log) > $(HANDOFF_DIR)/$(LEVEL)_checks.txt
	$(PYTHON_EXE) scripts/handoff.py manifest $(HANDOFF_DIR) $(HANDOFF_FILES)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_DIR)/MANIFEST
	$(PYTHON_EXE) scripts/handoff.py check $(HANDOFF_DIR) $(HANDOFF_FILES)

handoff-check:
	$(PYTHON_EXE) scripts/handoff.py check $(HANDOFF_DIR) $(HANDOFF_FILES)

# picture of the final layout
$(BUILD)/$(LEVEL).png: $(DIR)/9_final.odb flow/image.tcl
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" DEF_FILE=$(DIR)/9_final.def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(DIR)/image.log 2>&1 || { tail $(DIR)/image.log; exit 1; }

# floorplan and scan targets, and the named paths, on the placed design
# A metal-only change moves no cell, so the placed base serves its checks too.
CHECK_DB ?= $(BASE_DIR)/5_place.odb

check: $(CHECK_DB)
	INPUT_DB=$(CHECK_DB) $(RUN_PNR) -log $(DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)|^ ' $(DIR)/check_floorplan.log

paths: $(CHECK_DB)
	INPUT_DB=$(CHECK_DB) $(RUN_PNR) -log $(DIR)/paths.log scripts/report_paths.tcl > /dev/null
	@cat $(DIR)/paths.txt

hold-study-flow: $(DIR)/9_final.odb
	@mkdir -p $(HOLD_DIR)
	INPUT_DB=$< HOLD_DIR=$(HOLD_DIR) HOLD_WINDOW=$(HOLD_WINDOW) $(RUN_PNR) -log $(HOLD_DIR)/flow.log scripts/hold_study.tcl \
	  > /dev/null || { tail -n 5 $(HOLD_DIR)/flow.log; exit 1; }
	@grep '^hold_study:' $(HOLD_DIR)/flow.log

# trial of a metal-only change on the routed layout's spares, with placement parasitics
# ECO_PATCH names the change's patch file, whose gates the map puts on the nearest free spares.
ECO_MAP_SETTINGS = ECO_PATCH='$(ECO_PATCH)' ECO_REACH=$(ECO_REACH) ECO_USED='$(ECO_USED)' ECO_SPARES=$(BASE_DIR)/9_final_spares.csv
ECO_TRIAL_DIR ?= $(BASE_DIR)/eco_trial
# spares that an earlier change has taken, by pattern, as the file in the build folder lists them
ECO_USED ?= $(shell cat $(BASE_DIR)/spares_used.txt 2> /dev/null)

# It runs on the routed layout as it stands, without remaking it, so that a fault's copy of the build
# needs only the files that it reads.
.PHONY: eco-trial
eco-trial:
	@test -n "$(ECO_PATCH)" || { echo "eco-trial: ECO_PATCH names no patch file"; exit 1; }
	@test -f $(BASE_DIR)/9_final.odb -a -f $(BASE_DIR)/9_final_spares.csv || { echo "eco-trial: $(LEVEL) is not routed"; exit 1; }
	@mkdir -p $(ECO_TRIAL_DIR)
	INPUT_DB=$(BASE_DIR)/9_final.odb ECO_MODE=trial ECO_DIR=$(ECO_TRIAL_DIR) $(ECO_MAP_SETTINGS) \
	  $(RUN_PNR_ROUTE) -log $(ECO_TRIAL_DIR)/eco_map.log flow/metal_eco.tcl > /dev/null \
	  || { grep -E '^eco_(map|timing): FAIL' $(ECO_TRIAL_DIR)/eco_map.log || tail -n 5 $(ECO_TRIAL_DIR)/eco_map.log; exit 1; }
	@cat $(ECO_TRIAL_DIR)/eco_map.txt

# patch of release 1.2.1's cap change, written from a routed base by the change's own queries
ECO_CAP_PATCH ?= $(BASE_DIR)/eco_cap_patch.txt

.PHONY: eco-cap-patch
eco-cap-patch:
	@test -n "$(ECO_CAP_FIELD)" || { echo "eco-cap-patch: $(LEVEL) has no cap field"; exit 1; }
	@test -f $(BASE_DIR)/9_final.odb || { echo "eco-cap-patch: $(LEVEL) is not routed"; exit 1; }
	INPUT_DB=$(BASE_DIR)/9_final.odb ECO_PATCH_OUT=$(ECO_CAP_PATCH) ECO_CAP_FIELD='$(ECO_CAP_FIELD)' \
	  ECO_CAP_REGISTER='$(ECO_CAP_REGISTER)' ECO_CAP_LSB=$(ECO_CAP_LSB) ECO_CAP_WIDTH=$(ECO_CAP_WIDTH) ECO_CAP_LIMIT=$(ECO_CAP_LIMIT) \
	  $(RUN_PNR) -log $(basename $(ECO_CAP_PATCH)).log flow/eco_cap_patch.tcl > /dev/null \
	  || { grep '^eco_cap_patch: FAIL' $(basename $(ECO_CAP_PATCH)).log || tail -n 5 $(basename $(ECO_CAP_PATCH)).log; exit 1; }
	@grep '^eco_cap_patch:' $(basename $(ECO_CAP_PATCH)).log

# metal-only change on the routed base
# The map changes only connectivity. The changed nets are routed on M2 to M4 in a session of their own,
# with every other wire held and the changed nets' upper shapes kept, and their wiring is spliced into
# the patched DEF. ECO_BASE_SUMS may name checksums of the signed-off base, which a base rebuilt for
# the change must then match before the patch runs.
ECO_BASE_SUMS ?=
ECO_ROUTE_LAYER := M4

ifneq ($(ECO_LEVEL),)
$(DIR)/eco.inputs: $(BASE_DIR)/9_final.odb FORCE
	@test -n "$(ECO_PATCH)" || { echo "$(LEVEL): ECO_STAGE names it, and ECO_PATCH names no patch file"; exit 1; }
	$(call stamp,$< $(BASE_DIR)/9_final_spares.csv $(ECO_PATCH) $(ECO_BASE_SUMS) flow/metal_eco.tcl flow/eco_route.tcl \
	  scripts/splice_def.py flow/eco_final.tcl flow/eco_check.tcl flow/eco_timing.tcl $(CORNER_INPUTS),$(CORNER_SETTINGS) \
	  ECO_PATCH ECO_REACH ECO_USED ECO_ROUTE_LAYER ECO_BASE_SUMS)

$(DIR)/eco.done: $(DIR)/eco.inputs
	rm -f $@ $(DIR)/9_final.odb $(DIR)/9_final.def $(DIR)/9_final.v
	$(if $(ECO_BASE_SUMS),cd $(BUILD) && sha256sum --check --strict $(abspath $(ECO_BASE_SUMS)))
	INPUT_DB=$(BASE_DIR)/9_final.odb ECO_MODE=patch ECO_DIR=$(DIR) $(ECO_MAP_SETTINGS) \
	  $(RUN_PNR_ROUTE) -log $(DIR)/eco_map.log flow/metal_eco.tcl > /dev/null \
	  || { grep '^eco_map: FAIL' $(DIR)/eco_map.log || tail -n 5 $(DIR)/eco_map.log; exit 1; }
	@cat $(DIR)/eco_map.txt
	ECO_DEF=$(DIR)/patched.def ECO_NETS=$(DIR)/changed_nets.txt ECO_OUT=$(DIR)/routed.def ECO_MAX_LAYER=$(ECO_ROUTE_LAYER) \
	  $(RUN_PNR_ROUTE) -log $(DIR)/eco_route.log flow/eco_route.tcl > /dev/null \
	  || { grep '^eco_route:' $(DIR)/eco_route.log || tail -n 5 $(DIR)/eco_route.log; exit 1; }
	@grep '^eco_route:' $(DIR)/eco_route.log | tail -n 4
	python3 scripts/splice_def.py $(DIR)/patched.def $(DIR)/routed.def $(DIR)/changed_nets.txt $(DIR)/9_final.def \
	  > $(DIR)/splice.log 2>&1 || { cat $(DIR)/splice.log; rm -f $(DIR)/9_final.def; exit 1; }
	@cat $(DIR)/splice.log
	cp $(BASE_DIR)/9_final_spares.csv $(DIR)/9_final_spares.csv
	ECO_DIR=$(DIR) $(RUN_PNR) -log $(DIR)/eco_final.log flow/eco_final.tcl > /dev/null
	INPUT_DB=$(DIR)/9_final.odb ECO_DIR=$(DIR) STAGE_DIR=$(DIR) $(RUN_PNR_ROUTE) -log $(DIR)/eco_check.log \
	  flow/eco_check.tcl > /dev/null || { grep 'FAIL' $(DIR)/eco_check.log; rm -f $(DIR)/9_final.odb; exit 1; }
	@cat $(DIR)/eco_timing.txt
	touch $@
endif

# constraints and taps of the placed design, before routing
early: $(BASE_DIR)/5_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BASE_DIR)/5_place.def

endif

include tools/equiv.mk
include tools/checks.mk
include tools/flat.mk

# tile power under the top's workload, counted by the top's sign-off
# The generated file takes the name of the top's sign-off configuration, so that it always describes the
# layout which that configuration signs off (orbg_top.tile_power.toml with ECO_STAGE empty).

ifndef LEVEL

TILE_POWER_DIR ?= $(BUILD)/tilepower
TILE_POWER_TOML ?= signoff/$(SIGNOFF_NAME_orbg_top).tile_power.toml
TILE_POWER_CONFIG ?= signoff/$(SIGNOFF_NAME_orbg_top).toml
TILE_POWER_TILE_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_NAME_orbg_tile)/report.json
TILE_POWER_TOP_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_NAME_orbg_top)/report.json
TILE_POWER_SPEF := $(TILE_POWER_DIR)/orbg_tile.spef
TILE_POWER_COPIES ?= 16

# inputs of the figure, whose hashes the generated file records
TILE_POWER_INPUTS = tile_netlist=$(LAYOUT_DIR_orbg_tile)/9_final.v tile_odb=$(LAYOUT_DIR_orbg_tile)/9_final.odb \
  tile_def=$(LAYOUT_DIR_orbg_tile)/9_final.def tile_spef=$(TILE_POWER_SPEF) \
  top_activity=$(IR_DIR)/orbg_top_activity.saif top_netlist=$(LAYOUT_DIR_orbg_top)/9_final.v
# The activity's key lists every file that its workload run read, bench and cases included, and the check
# compares them too, without recording the key, which changes with every file added beside the cases.
TILE_POWER_CHECK = python3 scripts/check_tile_power.py inputs $(TILE_POWER_TOML) $(addprefix --expect ,$(TILE_POWER_INPUTS)) \
  --activity-key $(IR_DIR)/orbg_top_activity.key

# tile parasitics, extracted with the sign-off's rules
$(TILE_POWER_DIR)/orbg_tile_spef.inputs: FORCE
	@mkdir -p $(TILE_POWER_DIR)
	@sha256sum $(LAYOUT_DIR_orbg_tile)/9_final.odb $(TECH_LEF) $(SC_LEFS) $(PLATFORM_DIR)/rcx_patterns.rules scripts/tile_power.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_POWER_SPEF): $(TILE_POWER_DIR)/orbg_tile_spef.inputs
	TILE_POWER_EXTRACT_SPEF=$@ TILE_POWER_DB=$(LAYOUT_DIR_orbg_tile)/9_final.odb TILE_POWER_LEFS="$(TECH_LEF) $(SC_LEFS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(RUN_PNR) -log $(TILE_POWER_DIR)/extract.log scripts/tile_power.tcl > /dev/null \
	  || { tail -n 5 $(TILE_POWER_DIR)/extract.log; rm -f $@; exit 1; }

# every copy of the tile under the top's workload, and the tile under its own
# The activity is the drop split's, simulated on the final netlists and reused while its key holds.
.PHONY: tile-power tile-power-inputs tile-power-check tile-power-report
# what the check compares, made without measuring again
tile-power-inputs: $(TILE_POWER_SPEF) $(IR_DIR)/orbg_top_activity.saif

tile-power: $(TILE_POWER_SPEF) $(IR_DIR)/orbg_top_activity.saif $(IR_DIR)/orbg_tile_activity.saif
	TILE_POWER_DIR=$(TILE_POWER_DIR) TILE_POWER_LIBS="$(TYPICAL_LIBS)" TILE_POWER_SDC=constraints/orbg_tile.sdc \
	  TILE_POWER_NETLIST=$(LAYOUT_DIR_orbg_tile)/9_final.v TILE_POWER_SPEF=$(TILE_POWER_SPEF) \
	  TILE_POWER_TOP_NETLIST=$(LAYOUT_DIR_orbg_top)/9_final.v TILE_POWER_EMPTY_CELLS="$(FILL_CELLS) $(TAP_CELL)" \
	  TILE_POWER_TOP_SAIF=$(IR_DIR)/orbg_top_activity.saif TILE_POWER_TOP_KEY=$(IR_DIR)/orbg_top_activity.key \
	  TILE_POWER_TOP_SCOPE=$$(cat $(IR_DIR)/orbg_top_workload/bench.txt)/dut \
	  TILE_POWER_OWN_SAIF=$(IR_DIR)/orbg_tile_activity.saif TILE_POWER_OWN_KEY=$(IR_DIR)/orbg_tile_activity.key \
	  TILE_POWER_OWN_SCOPE=$$(cat $(IR_DIR)/orbg_tile_workload/bench.txt)/dut \
	  $(RUN_PNR) -log $(TILE_POWER_DIR)/tile_power.log scripts/tile_power.tcl > /dev/null \
	  || { cat $(TILE_POWER_DIR)/tile_power.txt 2> /dev/null || tail -n 5 $(TILE_POWER_DIR)/tile_power.log; exit 1; }
	python3 scripts/tile_power.py $(TILE_POWER_DIR)/tile_power.tsv $(TILE_POWER_TOML) \
	  $(addprefix --input ,$(TILE_POWER_INPUTS)) --tile-report $(TILE_POWER_TILE_REPORT) --summary $(TILE_POWER_DIR)/summary.txt
	$(TILE_POWER_CHECK)

# the counted figure against the current layouts, making nothing
tile-power-check:
	$(TILE_POWER_CHECK)

# the top's last sign-off report against the counted figure
tile-power-report:
	python3 scripts/check_tile_power.py report $(TILE_POWER_TOP_REPORT) --tile-power $(TILE_POWER_TOML) \
	  --config $(TILE_POWER_CONFIG) --netlist $(LAYOUT_DIR_orbg_top)/9_final.v --copies $(TILE_POWER_COPIES)

# power by unit and by class of cell, read from a level's sign-off run
# The netlist is queried in the sign-off run's own database, which OpenROAD reads.
POWER_LEVEL ?= orbg_top
POWER_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME_$(POWER_LEVEL))
POWER_STAGES ?= $(BUILD)/$(POWER_LEVEL)
POWER_BREAKDOWN ?= $(BUILD)/breakdown/$(notdir $(POWER_RUN)).rst

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_RUN) $(POWER_LEVEL) --stages $(POWER_STAGES) --out $(POWER_BREAKDOWN)

endif
