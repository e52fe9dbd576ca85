ifndef LEVEL

.PHONY: equiv-tile equiv-top
equiv-tile equiv-top: equiv-%:
	$(MAKE) LEVEL=orbg_$* equiv

else

# the newest netlist that the flow wrote: the placed one until the level is routed
LAST_NETLIST ?= $(firstword $(shell ls -t $(wildcard $(DIR)/9_final.v $(DIR)/5_place.v) 2>/dev/null))
SYNTH_NETLIST ?= $(DIR)/1_synth.v

EQUIV_DIR := $(BUILD)/equiv/$(LEVEL)
EQUIV_BUDGET ?= 1200
EQUIV_LIBS := $(SLOW_LIBS) $(filter-out $(foreach box,$(BLACKBOXES),%/$(box)_slow.lib),$(MACRO_LIBS))
EQUIV_CLOCKS := $(shell python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
EQUIV_CONSTANTS_orbg_tile := scan_en: 0
EQUIV_CONSTANTS_orbg_top := scan_en: 0, test_mode: 0
# The top's tree builder copies clock gates whose registers lie apart. The proof pairs each copy with its
# gate once the gates are read as enables of their registers.
EQUIV_GATE_KEYS_orbg_top := cloned_gates: allow|clock_gates: as_enables

# job of one proof: golden, candidate, name
define equiv_job
{ \
  echo "input_paths:"; \
  echo "  - ['$(1)', 'in/ref.v.boxes']"; \
  echo "  - ['$(2)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(LEVEL)'"; \
  echo "verilog_design2_top: '$(LEVEL)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(abspath $(EQUIV_LIBS)) | sed 's/, $$//')]"; \
  echo "clock: [$(EQUIV_CLOCKS)]"; \
  echo "constants: {$(EQUIV_CONSTANTS_$(LEVEL))}"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: '$(3).json'"; \
  echo "log_file: '$(3).log'"; \
} > $(EQUIV_DIR)/$(3).yaml
endef

.PHONY: equiv
equiv:
	@test -n "$(LAST_NETLIST)" || { echo "equiv: $(LEVEL) has no netlist yet"; exit 1; }
	@test -f $(SYNTH_NETLIST) || { echo "equiv: $(SYNTH_NETLIST) is missing"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

# reference of the RTL, with hardened blocks as black boxes and without the scan outputs
	$(SYNTH_TOOL) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	test -f $(EQUIV_DIR)/in/ref.v.boxes

# copies of the netlists without the scan outputs, which the stitch drives and the RTL ties low
	python3 tools/remove_ports.py $(SYNTH_NETLIST) $(LEVEL) scan_out > $(EQUIV_DIR)/in/synth.v
	python3 tools/remove_ports.py $(LAST_NETLIST) $(LEVEL) scan_out > $(EQUIV_DIR)/in/net.v

# The RTL is proved against the synthesized netlist with registers matched freely, and that netlist against
# the last one register by register, because layout keeps every register and its name. A direct proof of
# the RTL against the routed top found no relation between the registers within 23 minutes.
# An x of the reference (an index past the end of a table) may take any value in the netlist, as the
# reference's findings ask. Two clocks need control_rule off, which leaves glitches and crossings to sign-off.
	$(call equiv_job,in/ref.v,in/synth.v,rtl_synth)
	{ \
	  echo "mode: replace"; \
	  if [ $(words $(EQUIV_CLOCKS)) -gt 1 ]; then echo "control_rule: off"; fi; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	} >> $(EQUIV_DIR)/rtl_synth.yaml
# The scan stitch gives every flop a reader on its scan input that the synthesized netlist lacks, which the
# control rule refuses at any level. With scan_en held low that reader carries nothing, so the rule is off.
	$(call equiv_job,in/synth.v,in/net.v,synth_layout)
	{ \
	  echo "registers: paired"; \
	  echo "control_rule: off"; \
	  $(if $(EQUIV_GATE_KEYS_$(LEVEL)),printf '%s\n' "$(EQUIV_GATE_KEYS_$(LEVEL))" | tr '|' '\n';) \
	} >> $(EQUIV_DIR)/synth_layout.yaml

# the checker refuses links and inputs in its own folder, so it runs in the real folder
	@echo "equiv: $(RTL_FILES) against $(SYNTH_NETLIST) against $(LAST_NETLIST)"
	cd $$(realpath $(EQUIV_DIR)) && for job in rtl_synth synth_layout; do \
	  $(EQUIV_TOOL) --config $$job.yaml > $$job.out 2>&1; \
	  status=$$?; \
	  echo "$$job: $$(grep -E 'Verdict' $$job.out | cut -c 1-400)"; \
	  grep -E 'diagnosis' $$job.out | cut -c 1-300; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

endif
