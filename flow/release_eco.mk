# Release 1.1: functional ECO on the routed layout of release 1.0

# Patched copy of the sources
# Every RTL, model and test change of 1.1 is a patch in eco/, applied in name
# order to a copy, so that the sources of 1.0 stay as they are.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_COPIED := design.json rtl tb model tests

.PHONY: eco-source eco-synth

eco-source: $(ECO_DESIGN)

$(ECO_BUILD)/stamps/source.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_BUILD)/stamps/source.sha
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco source: applying $$patch"; \
		patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(ECO_SOURCE) $@

# Synthesis of the patched RTL
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2> /dev/null)

eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/stamps/synth.sha: $(ECO_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk; echo NUM_SIMD_REGS=$(NUM_SIMD_REGS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco synth: patched RTL, log in $(ECO_SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) $(ECO_SYNTH_DIR) $(NUM_SIMD_REGS) $(SYNTH_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/summary.txt
