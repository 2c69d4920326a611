# Power analysis of the routed 1.3 layout

POWER_ANALYSIS_DIR ?= build/power_analysis
POWER_ANALYSIS_STAMPS := $(POWER_ANALYSIS_DIR)/stamps
POWER_SIGNOFF_DIR := $(POWER_ANALYSIS_DIR)/signoff_1.3
POWER_COUNTS := $(POWER_ANALYSIS_DIR)/counts_1.3.txt
POWER_REPORT := $(POWER_ANALYSIS_DIR)/power_1.3.txt
POWER_SIGNOFF_CONFIG := $(METAL_CONFIG)
POWER_SIGNOFF_THREADS ?= 4
POWER_WORKLOAD = $(shell python3 -c 'import json; print(next(entry for entry in json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"] if "+test=workload" in entry))' 2> /dev/null)

# Inputs of the sign-off power check
# The configuration and its included files, the 1.3 design description, its
# synthesized netlist and layout, and the sources that the bench runs.
POWER_SIGNOFF_INPUTS = $(POWER_SIGNOFF_CONFIG) signoff/dsp_core.limits.toml signoff/dsp_core_common.toml signoff/dsp_core_115mhz.toml \
	signoff/power_sources.toml $(METAL_DESIGN) $(METAL_NETLIST) $(METAL_DEF) $(METAL_GDS) \
	$(METAL_RTL_FILES) $(METAL_SOURCE)/tb/dsp_core_tb.sv $(METAL_SOURCE)/tb/dsp_core_tests.svh \
	$(sort $(wildcard $(METAL_SOURCE)/tests/cases/*/*))
POWER_COUNT_INPUTS = $(METAL_DESIGN) $(METAL_RTL_FILES) $(METAL_SOURCE)/tb/dsp_core_tb.sv \
	$(METAL_SOURCE)/tb/dsp_core_tests.svh scripts/power_counters.sv tools/tools.mk

.PHONY: power-analysis

power-analysis: $(POWER_REPORT)

# Refuse a missing input instead of building it
# The 1.3 layout is released, and other jobs read its folder, so this target
# never asks make to rebuild it.
power_inputs_present = @for file in $(1); do test -f "$$file" || { echo "power analysis: missing input $$file"; exit 1; }; done

$(POWER_ANALYSIS_STAMPS)/signoff.sha: FORCE
	@test -f $(METAL_DESIGN) || { echo "power analysis: missing input $(METAL_DESIGN), run make metal-source"; exit 1; }
	$(call power_inputs_present,$(POWER_SIGNOFF_INPUTS))
	$(call write_stamp,$(POWER_SIGNOFF_INPUTS),$(shell signoff --version 2>&1 | head -1))

$(POWER_ANALYSIS_STAMPS)/counts.sha: FORCE
	@test -f $(METAL_DESIGN) || { echo "power analysis: missing input $(METAL_DESIGN), run make metal-source"; exit 1; }
	$(call power_inputs_present,$(POWER_COUNT_INPUTS))
	$(call write_stamp,$(POWER_COUNT_INPUTS),$(POWER_WORKLOAD) SEED=$(SEED))

# Run the sign-off power check of 1.3
# The run empties its folder first, so a failed run leaves no report behind.
$(POWER_SIGNOFF_DIR)/power/instances.tsv: $(POWER_ANALYSIS_STAMPS)/signoff.sha
	@mkdir -p $(POWER_ANALYSIS_DIR)
	@echo "power analysis: sign-off power check of 1.3, log in $(POWER_SIGNOFF_DIR).log"
	@signoff run $(POWER_SIGNOFF_CONFIG) -j $(POWER_SIGNOFF_THREADS) --only power --out $(POWER_SIGNOFF_DIR) \
		> $(POWER_SIGNOFF_DIR).log 2>&1 || { tail -20 $(POWER_SIGNOFF_DIR).log; exit 1; }
	@tail -n 1 $(POWER_SIGNOFF_DIR).log
	@test -f $@ && test -f $(POWER_SIGNOFF_DIR)/activity/activity.tcl || { echo "power analysis: the run left no instances.tsv or activity.tcl"; exit 1; }
	@touch $@

# Count the SRAM accesses and idle operands in the workload run
# The window is that of the sign-off run, and the bench's own FIGURE lines must
# give the same times, or the counts are refused.
$(POWER_COUNTS): $(POWER_ANALYSIS_STAMPS)/counts.sha $(POWER_SIGNOFF_DIR)/power/instances.tsv
	@test -n "$(POWER_WORKLOAD)" || { echo "power analysis: $(METAL_DESIGN) names no workload run"; exit 1; }
	@from=$$(sed -n 's/^FIGURE program_start_ns //p' $(POWER_SIGNOFF_DIR)/activity/run.log); \
	to=$$(sed -n 's/^FIGURE program_end_ns //p' $(POWER_SIGNOFF_DIR)/activity/run.log); \
	test -n "$$from" && test -n "$$to" || { echo "power analysis: no FIGURE window in $(POWER_SIGNOFF_DIR)/activity/run.log"; exit 1; }; \
	echo "power analysis: counting simulation, window $$from to $$to ns, log in $(POWER_ANALYSIS_DIR)/counts.log"; \
	$(SIM_CMD) --top $(BENCH_TOP) -I $(METAL_SOURCE)/tb $(METAL_RTL_FILES) $(METAL_SOURCE)/tb/dsp_core_tb.sv \
		scripts/power_counters.sv $(POWER_WORKLOAD) +period_ns=$(CORE_PERIOD) +power_from_ns=$$from +power_to_ns=$$to \
		> $(POWER_ANALYSIS_DIR)/counts.log 2>&1 || { tail -20 $(POWER_ANALYSIS_DIR)/counts.log; exit 1; }; \
	grep -v "^POWER " $(POWER_ANALYSIS_DIR)/counts.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "power analysis: the workload run did not pass"; exit 1; }; \
	grep -qx "FIGURE program_start_ns $$from" $(POWER_ANALYSIS_DIR)/counts.log && grep -qx "FIGURE program_end_ns $$to" $(POWER_ANALYSIS_DIR)/counts.log || \
		{ echo "power analysis: the counting run's window differs from the sign-off run's"; grep "^FIGURE program" $(POWER_ANALYSIS_DIR)/counts.log; exit 1; }; \
	{ echo "window_ns $$from $$to"; sed -n 's/^POWER //p' $(POWER_ANALYSIS_DIR)/counts.log; } > $@.new
	@mv $@.new $@
	@echo "power analysis: $$(grep -c '^sram ' $@) SRAM lines in $@"

# Break the power down by kind, unit and cause
$(POWER_REPORT): $(POWER_COUNTS) $(POWER_SIGNOFF_DIR)/power/instances.tsv scripts/power_breakdown.py
	@echo "power analysis: breakdown in $@"
	@$(TEST_PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF_DIR) --def $(METAL_DEF) \
		--counts $(POWER_COUNTS) --output $@ --commit $$(git rev-parse HEAD) --label 1.3 || { rm -f $@; exit 1; }
	@head -n 20 $@
