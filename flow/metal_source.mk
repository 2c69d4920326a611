# Release 1.3 sources

# Patched copy of the sources
# The 1.3 patches in metal/ are applied after the 1.1 series in eco/, to a copy
# of their own, so that build/eco and every 1.1 and 1.2 target stay as they are.
METAL_BUILD := build/metal
METAL_SOURCE := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard metal/*.patch))
METAL_DESIGN := $(METAL_BUILD)/design.json
METAL_COPIED := design.json rtl tb model tests

.PHONY: metal-source metal-synth check-metal-crossing

metal-source: $(METAL_DESIGN)

$(METAL_BUILD)/stamps/source.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(METAL_COPIED) $(METAL_PATCHES) scripts/eco_design.py -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DESIGN): $(METAL_BUILD)/stamps/source.sha
	@rm -rf $(METAL_SOURCE)
	@mkdir -p $(METAL_SOURCE)
	@cp -r $(METAL_COPIED) $(METAL_SOURCE)/
	@for patch in $(METAL_PATCHES); do \
		echo "metal source: applying $$patch"; \
		patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(METAL_SOURCE) $@

# Synthesis of the patched RTL
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2> /dev/null)

metal-synth: $(METAL_NETLIST)

$(METAL_BUILD)/stamps/synth.sha: $(METAL_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(METAL_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk; echo NUM_SIMD_REGS=$(NUM_SIMD_REGS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_NETLIST): $(METAL_BUILD)/stamps/synth.sha
	@mkdir -p $(METAL_SYNTH_DIR)
	@echo "metal synth: patched RTL, log in $(METAL_SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) $(METAL_SYNTH_DIR) $(NUM_SIMD_REGS) $(SYNTH_SDC) $(METAL_RTL_FILES) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(METAL_SYNTH_DIR)/summary.txt

# Crossing testbench of the patched copy
METAL_CROSSING_DIR ?= $(METAL_BUILD)/crossing

check-metal-crossing: $(METAL_DESIGN)
	$(call eco_simulation,crossing,$(METAL_CROSSING_DIR)/crossing.log,$(SIM_CMD) --top crossing_tb $(METAL_RTL_FILES) $(METAL_SOURCE)/tb/crossing_tb.sv)
