# Hogback-DSP build

TOP := dsp_core
BUILD ?= build/$(TOP)
# Take the register count from the RTL default unless it is given
NUM_SIMD_REGS ?= $(shell sed -n "s/.*parameter int NUM_SIMD_REGS = \([0-9]*\).*/\1/p" rtl/dsp_core.sv)
SEED ?= 1
PNR_THREADS ?= 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all cases lint sim synth clean FORCE

all: synth

# Read the design description
design_value = $(shell python3 -c 'import json; design = json.load(open("design.json")); value = $(1); print(" ".join(value) if isinstance(value, list) else value or "")')
RTL_FILES := $(call design_value,design["files"])
BENCH_TOP := $(call design_value,(design["bench"] or {}).get("top"))
BENCH_FILES := $(call design_value,(design["bench"] or {}).get("files"))
BENCH_INC := $(call design_value,(design["bench"] or {}).get("inc"))
CORE_PERIOD := $(call design_value,str(design["clocks"][0]["period_ns"]))

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a new date alone.
STAMPS := $(BUILD)/stamps
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Test cases
cases:
	@echo "cases: generating tests/cases"
	python3 tests/gen_cases.py

# Lint
lint:
	@echo "lint: $(words $(RTL_FILES)) RTL files"
	$(LINT_CMD) $(RTL_FILES)

# Simulation, one run for each plusargs entry of the bench
sim:
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no bench"; exit 1; }
	@mkdir -p $(BUILD)/sim
	@python3 -c 'import json; print("\n".join((json.load(open("design.json"))["bench"] or {}).get("plusargs") or [""]))' | \
	while read -r plusargs; do \
		echo "sim: $(BENCH_TOP) $$plusargs"; \
		$(SIM_CMD) --top $(BENCH_TOP) $(addprefix -I ,$(BENCH_INC)) $(RTL_FILES) $(BENCH_FILES) $$plusargs \
			+period_ns=$(CORE_PERIOD) 2>&1 | tee $(BUILD)/sim/run.log; \
		tail -n 1 $(BUILD)/sim/run.log | grep -qx "BENCH PASS" || { echo "sim: failed: $$plusargs"; exit 1; }; \
	done

# Directed crossing tests, with monitors inside the core
CROSSING_DIR := $(BUILD)/crossing

.PHONY: check-crossing
check-crossing:
	@mkdir -p $(CROSSING_DIR)
	@echo "crossing: log in $(CROSSING_DIR)/crossing.log"
	@$(SIM_CMD) --top crossing_tb $(RTL_FILES) tb/crossing_tb.sv > $(CROSSING_DIR)/crossing.log 2>&1; \
	status=$$?; \
	grep "crossing:" $(CROSSING_DIR)/crossing.log || tail -20 $(CROSSING_DIR)/crossing.log; \
	test $$status -eq 0 && test "$$(grep '^crossing:' $(CROSSING_DIR)/crossing.log | tail -n 1)" = "crossing: PASS" || \
		{ echo "crossing: FAILED, simulator exit $$status"; exit 1; }

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/$(TOP)_func.sdc
SYNTH_INPUTS := design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),NUM_SIMD_REGS=$(NUM_SIMD_REGS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: NUM_SIMD_REGS = $(NUM_SIMD_REGS), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) $(SYNTH_DIR) $(NUM_SIMD_REGS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# Layout stages
include flow/stages.mk

# Release 1.1 as a functional ECO
include flow/release_eco.mk
include flow/eco_layout.mk

# Release 1.2 spare cells
include flow/release_spare.mk
include flow/spare_layout.mk
include flow/spare_checks.mk

# Release 1.3 stream-fault interrupt, a metal-only change
include flow/metal_source.mk
include flow/release_metal.mk
include flow/metal_layout.mk
include flow/metal_checks.mk

# Power analysis of the routed 1.3 layout, the reason for the 1.4 changes
include flow/power_analysis.mk

# Release 1.4 power-recovery respin, a new implementation of the 1.3 function
include flow/power_source.mk
include flow/power_layout.mk
include flow/power_checks.mk
include flow/release_power.mk

# Release 2.0, the derivative dsp_core_2k with 2,048 bundles of instruction memory
include flow/derivative_source.mk
include flow/derivative_layout.mk
include flow/derivative_checks.mk
include flow/release_derivative.mk
include flow/bank_paths.mk
include flow/settings_split.mk
include flow/class_paths.mk

# Release 1.5, the 125 MHz grade of dsp_core
include flow/speed_source.mk
include flow/speed_layout.mk
include flow/speed_checks.mk
include flow/release_speed.mk

# Releases 1.4.2, 2.0.1 and 1.5.2, the port fixes
include flow/fix_release.mk
include flow/request_cone.mk

clean:
	rm -rf $(BUILD)

# Continuous integration
# Each step leaves its result and time in build/ci/steps. The steps run in a
# make of their own with -k, so a failed step stops only the steps that need
# its results, and the summary counts the rest.
CI_DIR := build/ci
CI_STEPS := signoff model cases crossing synth place flow equivalence early floorplan slices \
	power derivative speed fix derivative-fix speed-fix speed-fix-place speed-fix-equivalence speed-fix-early
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
# The steps of the ECO releases 1.1 to 1.3 stay as targets (ci-eco, ci-spare and
# ci-metal) but are not in CI_STEPS: CI runs them at the release commits.
ECO_SIGNOFF_CHECKS ?= lock,design,bench
SPARE_SIGNOFF_CHECKS ?= lock
METAL_SIGNOFF_CHECKS ?= lock,design,bench
# Release 1.4 is released: its lock, design and bench, and its crossing testbench.
# Its placement and equivalence steps left CI for the 2.0 steps, since the
# release run builds and checks the whole 1.4 layout.
POWER_SIGNOFF_CHECKS ?= lock,design,bench
# Release 2.0 is released: its lock, design and bench, and its crossing
# testbench. Its mutants, placement, equivalence and early sign-off left CI for
# the 1.5 steps, since the release run builds and checks the whole 2.0 layout.
DERIV_SIGNOFF_CHECKS ?= lock,design,bench
# Release 1.5: its lock, design, bench and mutants, and both crossing testbenches.
SPEED_SIGNOFF_CHECKS ?= lock,design,bench,mutants
# Releases 1.4.2, 2.0.1 and 1.5.2 carry the port fixes: their lock, design and bench, the
# locked crossing testbench, the port rules testbench on the fixed and on the base
# release, and the request check on both synthesized netlists. The flow of 1.5.2 runs
# through placement with the floorplan check, the equivalence check and the early sign-off.
FIX_SIGNOFF_CHECKS ?= lock,design,bench
SIGNOFF_THREADS ?= 4
TEST_PYTHON ?= python3
FLOW_CHECK_SDC := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc

include tools/equivalence.mk

.PHONY: ci check-tools check-cases check-flow $(addprefix ci-,$(CI_STEPS))

check-tools:
	@for command in $(TOOL_VERSION_CMDS); do \
		tool=$${command%% *}; \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
		echo "tools: $$($$command 2>&1 | head -1)"; \
	done
	@command -v signoff > /dev/null || { echo "tools: signoff is not installed"; exit 1; }
	@echo "tools: $$(signoff --version 2>&1 | head -1)"

ci:
	@rm -rf $(CI_DIR)/steps
	@$(MAKE) --no-print-directory -k -j1 $(addprefix ci-,$(CI_STEPS)) || true
	@echo "ci: summary"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI_DIR)/steps/$$step ]; then read -r result seconds < $(CI_DIR)/steps/$$step; \
		else result="not run"; seconds=0; fi; \
		printf "ci:   %-12s %-8s %5d s\n" $$step "$$result" $$seconds; \
		if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run one step, keeping its result and time
define ci_step
	@mkdir -p $(CI_DIR)/steps
	@echo "ci: $(1)"
	@start=$$(date +%s); \
	if $(2); then result=passed; else result=FAILED; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds" > $(CI_DIR)/steps/$(1); \
	echo "ci: $(1) $$result in $$seconds s"; \
	test $$result = passed
endef

ci-signoff:
	$(call ci_step,signoff,signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --only $(SIGNOFF_CHECKS) --out $(CI_DIR)/signoff)

ci-model:
	$(call ci_step,model,$(TEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py)

ci-cases:
	$(call ci_step,cases,$(MAKE) --no-print-directory check-cases)

ci-crossing:
	$(call ci_step,crossing,$(MAKE) --no-print-directory check-crossing)

ci-synth:
	$(call ci_step,synth,$(MAKE) --no-print-directory synth)

ci-place: ci-synth
	$(call ci_step,place,$(MAKE) --no-print-directory place)

ci-flow: ci-place
	$(call ci_step,flow,$(MAKE) --no-print-directory check-flow)

ci-equivalence: ci-place
	$(call ci_step,equivalence,$(MAKE) --no-print-directory check-equivalence)

ci-early: ci-place
	$(call ci_step,early,signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --early $(LAYOUT_DIR)/detail_place.def --out $(CI_DIR)/early)

ci-floorplan: ci-place
	$(call ci_step,floorplan,$(MAKE) --no-print-directory check-floorplan)

ci-slices: ci-place
	$(call ci_step,slices,$(MAKE) --no-print-directory check-slices)

ci-eco:
	$(call ci_step,eco,$(MAKE) --no-print-directory eco-source && \
		signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only $(ECO_SIGNOFF_CHECKS) --out $(CI_DIR)/eco_signoff)

ci-spare:
	$(call ci_step,spare,signoff run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) --only $(SPARE_SIGNOFF_CHECKS) --out $(CI_DIR)/spare_signoff)

ci-metal:
	$(call ci_step,metal,$(MAKE) --no-print-directory metal-source && $(MAKE) --no-print-directory check-metal-crossing && \
		signoff run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) --only $(METAL_SIGNOFF_CHECKS) --out $(CI_DIR)/metal_signoff)

ci-power:
	$(call ci_step,power,$(MAKE) --no-print-directory power-source && $(MAKE) --no-print-directory check-power-crossing && \
		signoff run $(POWER_CONFIG) -j $(SIGNOFF_THREADS) --only $(POWER_SIGNOFF_CHECKS) --out $(CI_DIR)/power_signoff)

# The scan rules of 1.4, chain ends among them, judged on the placed layout
ci-power-place:
	$(call ci_step,power-place,$(MAKE) --no-print-directory power-place && \
		$(MAKE) --no-print-directory check-power-floorplan check-power-floorplan-fault POWER_LAYOUT_NAME=detail_place)

ci-power-equivalence: ci-power-place
	$(call ci_step,power-equivalence,$(MAKE) --no-print-directory check-power-equivalence)

ci-derivative:
	$(call ci_step,derivative,$(MAKE) --no-print-directory derivative-source && $(MAKE) --no-print-directory check-derivative-crossing && \
		signoff run signoff/$(DERIV_TOP).toml -j $(SIGNOFF_THREADS) --only $(DERIV_SIGNOFF_CHECKS) --out $(CI_DIR)/derivative_signoff)

# The floorplan and scan rules of 2.0, chain ends among them, judged on the placed layout
ci-derivative-place:
	$(call ci_step,derivative-place,$(MAKE) --no-print-directory derivative-place && \
		$(MAKE) --no-print-directory check-derivative-floorplan check-derivative-floorplan-fault DERIV_LAYOUT_NAME=detail_place)

ci-derivative-equivalence: ci-derivative-place
	$(call ci_step,derivative-equivalence,$(MAKE) --no-print-directory check-derivative-equivalence)

ci-derivative-early: ci-derivative-place
	$(call ci_step,derivative-early,signoff run signoff/$(DERIV_TOP).toml -j $(SIGNOFF_THREADS) --early $(DERIV_LAYOUT)/detail_place.def \
		--out $(CI_DIR)/derivative_early)

# Test cases as the generator writes them
# The generator rewrites tests/cases in place, so it runs on a copy and the
# copy is compared with the committed cases.
check-cases:
	@rm -rf $(CI_DIR)/cases
	@mkdir -p $(CI_DIR)/cases/tests
	@cp -r model rtl $(CI_DIR)/cases/
	@cp -r tests/gen_cases.py tests/cases $(CI_DIR)/cases/tests/
	@echo "cases: regenerating tests/cases in $(CI_DIR)/cases"
	@cd $(CI_DIR)/cases && $(TEST_PYTHON) tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@diff -r tests/cases $(CI_DIR)/cases/tests/cases || { echo "cases: tests/cases differs from the generator's output"; exit 1; }
	@echo "cases: tests/cases is as generated"

# Flow checks on the placed design, once for each mode
check-flow: $(LAYOUT_DIR)/detail_place.odb
	@failed=0; \
	for sdc in $(FLOW_CHECK_SDC); do \
		log=$(LAYOUT_DIR)/check_flow_$$(basename $$sdc .sdc).log; \
		$(LAYOUT_ENV) CHECKED_ODB=$(LAYOUT_DIR)/detail_place.odb CHECKED_SDC=$$sdc \
			$(PNR_CMD) scripts/check_flow.tcl > $$log 2>&1 || failed=1; \
		grep "^check flow:\|^\[ERROR\|^Error" $$log; \
	done; \
	test $$failed -eq 0

# Gate-level checks on the netlist of the layout
# The routed database is taken once it exists, the placed one before.
GATE_DIR ?= $(LAYOUT_DIR)/gate
GATE_DB ?= $(firstword $(wildcard $(LAYOUT_DIR)/eco_third.odb $(LAYOUT_DIR)/final.odb) $(LAYOUT_DIR)/detail_place.odb)
GATE_NETLIST ?= $(GATE_DIR)/$(TOP).v
SCAN_STITCH_LOG := $(LAYOUT_DIR)/scan_stitch.log

.PHONY: check-scan check-x

$(GATE_DIR)/netlist.sha: $(GATE_DB) FORCE
	$(call content_stamp,$(GATE_DB) scripts/write_netlist.tcl)

$(GATE_DIR)/$(TOP).v: $(GATE_DIR)/netlist.sha
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) CHECKED_DB=$(GATE_DB) NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(GATE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(GATE_DIR)/netlist.log; exit 1; }
	@grep "^netlist:" $(GATE_DIR)/netlist.log

# Flush every scan chain, with the chain lengths of the stitch log
check-scan: $(GATE_NETLIST) $(SCAN_STITCH_LOG)
	@mkdir -p $(GATE_DIR)
	@lengths=$$(sed -n 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops.*/+chain\1_length=\2/p' $(SCAN_STITCH_LOG)); \
	test -n "$$lengths" || { echo "scan flush: no chain in $(SCAN_STITCH_LOG)"; echo "scan flush: FAIL"; exit 1; }; \
	echo "scan flush: $(GATE_NETLIST), log in $(GATE_DIR)/scan_flush.log"; \
	$(call gate_sim,scan_flush_tb,$(GATE_NETLIST) tb/scan_flush_tb.sv $$lengths) > $(GATE_DIR)/scan_flush.log 2>&1; \
	status=$$?; \
	grep "^scan flush:" $(GATE_DIR)/scan_flush.log || tail -20 $(GATE_DIR)/scan_flush.log; \
	test $$status -eq 0 && grep -qx "scan flush: PASS" $(GATE_DIR)/scan_flush.log || \
		{ echo "scan flush: FAILED, simulator exit $$status"; exit 1; }

# Simulate both resets from X and look for unknown control outputs
check-x: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)
	@echo "reset x: $(GATE_NETLIST), log in $(GATE_DIR)/reset_x.log"
	@$(call gate_sim,reset_x_tb,$(GATE_NETLIST) tb/reset_x_tb.sv) > $(GATE_DIR)/reset_x.log 2>&1; \
	status=$$?; \
	grep "^reset x:" $(GATE_DIR)/reset_x.log || tail -20 $(GATE_DIR)/reset_x.log; \
	test $$status -eq 0 && grep -qx "reset x: PASS" $(GATE_DIR)/reset_x.log || \
		{ echo "reset x: FAILED, simulator exit $$status"; exit 1; }

# Whole sign-off
# Rebuilds the current releases from the sources, each with the routed layout of the
# release that it fixes, runs the sign-off command and then the project's own checks:
# 1.4.2, 2.0.1 and 1.5.2, in that order. A failure of one still lets the next run.
# The earlier releases, and the ECO, spare-cell and metal-only stages of 1.1 to 1.3,
# are signed off by make signoff at their own release commits.
SIGNOFF_DIR ?= build/signoff/$(TOP)
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-1.0 power-sources

signoff:
	@status=0; \
	$(MAKE) --no-print-directory fix-signoff || status=1; \
	$(MAKE) --no-print-directory derivative-fix-signoff || status=1; \
	$(MAKE) --no-print-directory speed-fix-signoff || status=1; \
	test $$status -eq 0

power-sources: $(LAYOUT_DIR)/eco_third.odb
	$(TEST_PYTHON) scripts/power_sources.py $(LAYOUT_DIR)/eco_third.def signoff/power_sources.toml

# The views are built first, so that the run compares the committed ones with them.
# The sign-off command stands on a line of its own, which make -n only prints;
# make runs every line that calls make, even under -n.
signoff-1.0: $(LAYOUT_DIR)/eco_third.gds power-sources views
	@echo "signoff: whole run, report in $(SIGNOFF_DIR)"
	@mkdir -p $(dir $(SIGNOFF_DIR)); signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR); echo $$? > $(SIGNOFF_DIR).status
	@status=$$(cat $(SIGNOFF_DIR).status 2> /dev/null); test "$$status" = 0 || status=1; \
	for check in check-crossing check-floorplan check-slices-final check-scan check-x check-views; do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0

# Slice check on the database after the ECO
.PHONY: check-slices-final
check-slices-final: $(LAYOUT_DIR)/eco_third.odb
	$(TEST_PYTHON) scripts/check_slices.py $(LAYOUT_DIR)/slices.tsv $(LAYOUT_DIR)/eco_third.def
	$(TEST_PYTHON) scripts/check_slices.py $(LAYOUT_DIR)/audio_capture.tsv $(LAYOUT_DIR)/eco_third.def

ci-speed:
	$(call ci_step,speed,$(MAKE) --no-print-directory speed-source && $(MAKE) --no-print-directory check-speed-crossing && \
		$(MAKE) --no-print-directory check-speed-crossing-125 && \
		$(MAKE) --no-print-directory check-speed-store-grant check-speed-store-grant-fault && \
		signoff run $(SPEED_CONFIG) -j $(SIGNOFF_THREADS) --only $(SPEED_SIGNOFF_CHECKS) --out $(CI_DIR)/speed_signoff)

# The floorplan and scan rules of 1.5.2, chain ends among them, judged on the placed layout
ci-speed-fix-place:
	$(call ci_step,speed-fix-place,$(MAKE) --no-print-directory speed-fix-place && \
		$(MAKE) --no-print-directory check-speed-fix-floorplan check-speed-fix-floorplan-fault SPEED_LAYOUT_NAME=detail_place)

ci-speed-fix-equivalence: ci-speed-fix-place
	$(call ci_step,speed-fix-equivalence,$(MAKE) --no-print-directory check-speed-fix-equivalence)

ci-speed-fix-early: ci-speed-fix-place
	$(call ci_step,speed-fix-early,signoff run $(SPEED_FIX_CONFIG) -j $(SIGNOFF_THREADS) --early $(SPEED_FIX_BUILD)/layout/detail_place.def \
		--out $(CI_DIR)/speed_fix_early)

ci-fix:
	$(call ci_step,fix,$(MAKE) --no-print-directory fix-source && $(MAKE) --no-print-directory check-fix-power-crossing && \
		$(MAKE) --no-print-directory check-fix-rules check-fix-rules-before check-fix-request-cone check-fix-request-cone-before && \
		signoff run $(FIX_CONFIG) -j $(SIGNOFF_THREADS) --only $(FIX_SIGNOFF_CHECKS) --out $(CI_DIR)/fix_signoff)

ci-derivative-fix:
	$(call ci_step,derivative-fix,$(MAKE) --no-print-directory derivative-fix-source && \
		$(MAKE) --no-print-directory check-derivative-fix-crossing && \
		$(MAKE) --no-print-directory check-derivative-fix-rules check-derivative-fix-rules-before \
			check-derivative-fix-request-cone check-derivative-fix-request-cone-before && \
		signoff run $(DERIV_FIX_CONFIG) -j $(SIGNOFF_THREADS) --only $(FIX_SIGNOFF_CHECKS) --out $(CI_DIR)/derivative_fix_signoff)

ci-speed-fix:
	$(call ci_step,speed-fix,$(MAKE) --no-print-directory speed-fix-source && \
		$(MAKE) --no-print-directory check-speed-fix-crossing check-speed-fix-crossing-125 && \
		$(MAKE) --no-print-directory check-speed-fix-rules check-speed-fix-rules-before \
			check-speed-fix-request-cone check-speed-fix-request-cone-before && \
		signoff run $(SPEED_FIX_CONFIG) -j $(SIGNOFF_THREADS) --only $(FIX_SIGNOFF_CHECKS) --out $(CI_DIR)/speed_fix_signoff)
