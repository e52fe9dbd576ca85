ifndef LEVEL

# patched copy
ECO_BUILD := $(BUILD)/eco
ECO_COPY := $(ECO_BUILD)/src
ECO_COPY_FOLDERS := rtl tb model tests designs
ECO_COPY_SPEC := doc/plan.rst
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY_DESIGN := $(ECO_COPY)/designs/orbg_top.json
ECO_BENCH_RUNS := +test=caps

# The copy's description is read from the project's root, by the sign-off command among others, so its
# paths are given from there, also for a build folder outside the checkout.
ECO_COPY_PATH = $(shell python3 -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' $(abspath $(ECO_COPY)) $(CURDIR))
ECO_COPY_CASES = $(ECO_COPY_PATH)/tests/cases

.PHONY: eco-src eco-bench eco-bench-base eco-synth
eco-src: $(ECO_BUILD)/src.done

$(ECO_BUILD)/src.inputs: FORCE
	@mkdir -p $(ECO_BUILD)
	@{ find $(ECO_COPY_FOLDERS) $(ECO_COPY_SPEC) -type f | LC_ALL=C sort | xargs sha256sum; \
	  sha256sum $(ECO_PATCHES) eco/design.py; printf '%s\n' 'ECO_COPY_PATH=$(ECO_COPY_PATH)' 'ECO_BENCH_RUNS=$(ECO_BENCH_RUNS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A hunk that needs fuzz or an offset fails as a reject does, since the patches are made against the
# frozen files and must apply to them exactly.
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.inputs
	rm -rf $@ $(ECO_COPY)
	mkdir -p $(ECO_COPY)/$(dir $(ECO_COPY_SPEC))
	cp -r $(ECO_COPY_FOLDERS) $(ECO_COPY)
	cp $(ECO_COPY_SPEC) $(ECO_COPY)/$(ECO_COPY_SPEC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(ECO_BUILD)/patch.log 2>&1; \
	  status=$$?; sed "s|^|$$patch: |" $(ECO_BUILD)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q '^Hunk .*\(offset\|fuzz\)' $(ECO_BUILD)/patch.log; then \
	    echo "eco-src: $$patch does not apply exactly"; rm -rf $(ECO_COPY); exit 1; \
	  fi; \
	done

	rm -f $(ECO_COPY)/tests/cases/*.hex
	cd $(ECO_COPY) && python3 model/make_cases.py > ../cases.log || { cat ../cases.log; exit 1; }
	@tail -n 6 $(ECO_BUILD)/cases.log
	python3 eco/design.py designs/orbg_top.json $(ECO_COPY_PATH) $(ECO_COPY_DESIGN) $(foreach run,$(ECO_BENCH_RUNS),--run '$(run)')
	touch $@

# every run of the copy's description on the patched RTL
eco-bench: eco-src
	DESIGN_JSON=$(ECO_COPY_DESIGN) BUILD_DIR=$(abspath $(ECO_BUILD))/bench bash $(ECO_COPY)/tests/run_bench.sh

# each cap case as a run of its own on the frozen RTL, where only the caps above 3072 must fail
# ECO_BASE_DESIGN names the description whose RTL is run, the frozen one unless given.
ECO_BASE_DESIGN ?= designs/orbg_top.json
ECO_BASE_RUNS := cap_0 cap_3071 cap_3072 cap_3073 cap_4095
ECO_BASE_FAILS := cap_3073 cap_4095

eco-bench-base: eco-src
	mkdir -p $(ECO_BUILD)/base
	python3 eco/design.py designs/orbg_top.json $(ECO_COPY_PATH) $(ECO_BUILD)/base/orbg_top.json --files-from $(ECO_BASE_DESIGN)
	DESIGN_JSON=$(ECO_BUILD)/base/orbg_top.json BUILD_DIR=$(abspath $(ECO_BUILD))/bench_base bash $(ECO_COPY)/tests/run_bench.sh \
	  $(foreach test,$(ECO_BASE_RUNS),'+test=$(test) +cases=$(ECO_COPY_CASES)') > $(ECO_BUILD)/bench_base.log 2>&1 || true
	@cat $(ECO_BUILD)/bench_base.log
	python3 eco/check_runs.py $(ECO_BUILD)/bench_base.log --pass $(filter-out $(ECO_BASE_FAILS),$(ECO_BASE_RUNS)) \
	  --fail $(ECO_BASE_FAILS)

# the project's synthesis step on the copy's RTL, beside the tile's views of this build folder
eco-synth: eco-src
	$(MAKE) LEVEL=orbg_top ECO_STAGE=orbg_top synth

endif
