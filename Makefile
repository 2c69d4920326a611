# Hogback-DSP build

TOP := dsp_core
BUILD ?= build/$(TOP)
NUM_SIMD_REGS ?= 16
SEED ?= 1
PNR_THREADS ?= 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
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

clean:
	rm -rf $(BUILD)
