# Release 2.0 sources, the derivative dsp_core_2k

# Patched copy of the sources
# The 2.0 patches in derivative/ come after the 1.1, 1.3 and 1.4 series, in a copy
# of their own, so that every 1.x target stays as it is.
DERIV_TOP := dsp_core_2k
DERIV_BUILD := build/derivative
DERIV_SOURCE := $(DERIV_BUILD)/src
DERIV_PATCHES := $(POWER_PATCHES) $(sort $(wildcard derivative/*.patch))
DERIV_DESIGN := $(DERIV_BUILD)/design.json
DERIV_SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: derivative-source derivative-synth check-derivative-crossing

derivative-source: $(DERIV_DESIGN)

$(DERIV_BUILD)/stamps/source.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(POWER_COPIED) $(DERIV_PATCHES) scripts/eco_design.py -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DERIV_DESIGN): $(DERIV_BUILD)/stamps/source.sha
	@rm -rf $(DERIV_SOURCE)
	@mkdir -p $(DERIV_SOURCE)
	@cp -r $(POWER_COPIED) $(DERIV_SOURCE)/
	@for patch in $(DERIV_PATCHES); do \
		echo "derivative source: applying $$patch"; \
		patch -s -p1 -d $(DERIV_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(DERIV_SOURCE) $@

# Synthesis of the patched RTL
DERIV_SYNTH_DIR := $(DERIV_BUILD)/synth
DERIV_NETLIST := $(DERIV_SYNTH_DIR)/$(DERIV_TOP).v
DERIV_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DERIV_DESIGN)"))["files"]))' 2> /dev/null)

derivative-synth: $(DERIV_NETLIST)

$(DERIV_BUILD)/stamps/synth.sha: $(DERIV_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(DERIV_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk; \
		echo NUM_SIMD_REGS=$(NUM_SIMD_REGS) $(DERIV_TOP) $(DERIV_SRAMS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DERIV_NETLIST): $(DERIV_BUILD)/stamps/synth.sha
	@mkdir -p $(DERIV_SYNTH_DIR)
	@echo "derivative synth: patched RTL, log in $(DERIV_SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(DERIV_TOP) SYNTH_SRAMS="$(DERIV_SRAMS)" $(SYNTH_CMD) $(DERIV_SYNTH_DIR) $(NUM_SIMD_REGS) $(SYNTH_SDC) $(DERIV_RTL_FILES) \
		> $(DERIV_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(DERIV_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(DERIV_SYNTH_DIR)/summary.txt

# Crossing testbench of the patched copy
DERIV_CROSSING_DIR ?= $(DERIV_BUILD)/crossing

check-derivative-crossing: $(DERIV_DESIGN)
	$(call eco_simulation,crossing,$(DERIV_CROSSING_DIR)/crossing.log,$(SIM_CMD) --top crossing_tb $(DERIV_RTL_FILES) $(DERIV_SOURCE)/tb/crossing_tb.sv)
