SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# thread counts are pinned so that runs repeat exactly
THREADS ?= 4
PLACE_THREADS ?= 4
ROUTE_THREADS ?= $(PLACE_THREADS)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
RUN_SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route
RUN_PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit
RUN_PNR_PLACE = $(PNR_TOOL) -threads $(PLACE_THREADS) -no_splash -no_init -exit
RUN_PNR_ROUTE = $(PNR_TOOL) -threads $(ROUTE_THREADS) -no_splash -no_init -exit

# versions, hashed into every stage's inputs
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(PNR_TOOL) --version 2>/dev/null | head -1)
