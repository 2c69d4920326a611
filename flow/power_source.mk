# Release 1.4 sources

# Patched copy of the sources
# The 1.4 patches in power/ are applied after the 1.1 series in eco/ and the 1.3
# series in metal/, to a copy of their own, so that every earlier target stays as it is.
POWER_BUILD := build/power
POWER_SOURCE := $(POWER_BUILD)/src
POWER_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard metal/*.patch)) $(sort $(wildcard power/*.patch))
POWER_DESIGN := $(POWER_BUILD)/design.json
POWER_COPIED := design.json rtl tb model tests

.PHONY: power-source power-synth check-power-crossing

power-source: $(POWER_DESIGN)

$(POWER_BUILD)/stamps/source.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(POWER_COPIED) $(POWER_PATCHES) scripts/eco_design.py -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DESIGN): $(POWER_BUILD)/stamps/source.sha
	@rm -rf $(POWER_SOURCE)
	@mkdir -p $(POWER_SOURCE)
	@cp -r $(POWER_COPIED) $(POWER_SOURCE)/
	@for patch in $(POWER_PATCHES); do \
		echo "power source: applying $$patch"; \
		patch -s -p1 -d $(POWER_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(POWER_SOURCE) $@

# Synthesis of the patched RTL
POWER_SYNTH_DIR := $(POWER_BUILD)/synth
POWER_NETLIST := $(POWER_SYNTH_DIR)/$(TOP).v
POWER_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))' 2> /dev/null)

power-synth: $(POWER_NETLIST)

$(POWER_BUILD)/stamps/synth.sha: $(POWER_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(POWER_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk; echo NUM_SIMD_REGS=$(NUM_SIMD_REGS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_NETLIST): $(POWER_BUILD)/stamps/synth.sha
	@mkdir -p $(POWER_SYNTH_DIR)
	@echo "power synth: patched RTL, log in $(POWER_SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) $(POWER_SYNTH_DIR) $(NUM_SIMD_REGS) $(SYNTH_SDC) $(POWER_RTL_FILES) > $(POWER_SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(POWER_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(POWER_SYNTH_DIR)/summary.txt

# Crossing testbench of the patched copy
POWER_CROSSING_DIR ?= $(POWER_BUILD)/crossing

check-power-crossing: $(POWER_DESIGN)
	$(call eco_simulation,crossing,$(POWER_CROSSING_DIR)/crossing.log,$(SIM_CMD) --top crossing_tb $(POWER_RTL_FILES) $(POWER_SOURCE)/tb/crossing_tb.sv)
