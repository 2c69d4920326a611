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

# Results of the ECO layout
# The layout stages write the database, its DEF and GDS, and the new chain lengths.
ECO_LAYOUT_DIR ?= $(ECO_BUILD)/layout
ECO_LAYOUT_NAME ?= eco_final
ECO_ODB := $(ECO_LAYOUT_DIR)/$(ECO_LAYOUT_NAME).odb
ECO_DEF := $(ECO_LAYOUT_DIR)/$(ECO_LAYOUT_NAME).def
ECO_GDS := $(ECO_LAYOUT_DIR)/$(ECO_LAYOUT_NAME).gds
ECO_SCAN_LOG ?= $(ECO_LAYOUT_DIR)/scan_chains.log
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_BASE_DIR := $(LAYOUT_DIR)

# Sign-off extraction of the ECO layout
ECO_EXTRACTION := $(ECO_LAYOUT_DIR)/extraction_$(ECO_LAYOUT_NAME)
ECO_SPEF := $(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef $(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

# The rule for the extraction stands with the layout stages.

# Supply feed points
# The ECO must leave the supply stripes as they are, so its feed points must equal the committed ones.
.PHONY: eco-power-sources

eco-power-sources: $(ECO_ODB)
	@$(TEST_PYTHON) scripts/power_sources.py $(ECO_DEF) $(ECO_LAYOUT_DIR)/power_sources.toml
	@diff signoff/power_sources.toml $(ECO_LAYOUT_DIR)/power_sources.toml > /dev/null || \
		{ echo "eco power sources: FAIL, the feed points of $(ECO_DEF) differ from signoff/power_sources.toml"; exit 1; }
	@echo "eco power sources: equal to signoff/power_sources.toml"

# Views of release 1.1
# The views of release 1.0 are made again on the ECO layout, into their own folder,
# and their headers then name the release and the target. The inner make takes the
# GDS and the extraction as they are (-o), because with LAYOUT_DIR moved the rules
# that lead to the ECO layout would start again from a floorplan in the ECO folder.
ECO_VIEWS_DIR ?= $(ECO_BUILD)/views
ECO_VIEW_ARGS = LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEW_LAYOUT=$(ECO_LAYOUT_NAME) VIEWS_DIR=$(ECO_VIEWS_DIR)
ECO_VIEW_HEADER_1_0 := written by make views from the routed layout. Do not edit.
ECO_VIEW_HEADER := release 1.1, written by make eco-views from the ECO layout. Do not edit.

.PHONY: eco-views check-eco-views

eco-views: $(ECO_GDS) $(ECO_SPEF)
	@$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS) $(addprefix -o ,$(ECO_GDS) $(ECO_SPEF))
	@head -1 $(ECO_VIEWS_DIR)/$(TOP).lef | grep -qxF '# LEF abstract of $(TOP), $(ECO_VIEW_HEADER_1_0)' || \
		{ echo "eco views: unexpected first line in $(ECO_VIEWS_DIR)/$(TOP).lef"; exit 1; }
	@sed -i '1c # LEF abstract of $(TOP) $(ECO_VIEW_HEADER)' $(ECO_VIEWS_DIR)/$(TOP).lef
	@for lib in $(ECO_VIEWS_DIR)/$(TOP)_*.lib; do \
		head -1 $$lib | grep -qxF '/* Timing model of $(TOP), $(ECO_VIEW_HEADER_1_0) */' || \
			{ echo "eco views: unexpected first line in $$lib"; exit 1; }; \
		sed -i '1c /* Timing model of $(TOP) $(ECO_VIEW_HEADER) */' $$lib; \
	done
	@echo "eco views: release 1.1 headers in $(ECO_VIEWS_DIR)"

check-eco-views:
	@$(MAKE) --no-print-directory check-views $(ECO_VIEW_ARGS)

# Pins of release 1.1 against the committed abstract of 1.0
# A pin that moves or changes layer fails, and changed antenna figures are listed.
# The check is then run once on an abstract with one pin moved, and must fail there.
ECO_PINS_REFERENCE ?= views/$(TOP).lef

.PHONY: check-eco-pins

check-eco-pins:
	@$(TEST_PYTHON) scripts/compare_pins.py $(ECO_PINS_REFERENCE) $(ECO_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(ECO_VIEWS_DIR)_check
	@fault=$(ECO_VIEWS_DIR)_check/fault_pin.lef; \
	echo "eco pins: fault, the first pin shape moved up by 1 um"; \
	awk '/^ *PIN / { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
		$(ECO_VIEWS_DIR)/$(TOP).lef > $$fault; \
	diff $(ECO_VIEWS_DIR)/$(TOP).lef $$fault > /dev/null && { echo "eco pins: the fault changed nothing"; exit 1; }; \
	if $(TEST_PYTHON) scripts/compare_pins.py $(ECO_PINS_REFERENCE) $$fault > $${fault%.lef}.log; then \
		echo "eco pins: FAIL, the pin comparison passed a moved pin"; exit 1; fi; \
	grep "FAIL" $${fault%.lef}.log; \
	echo "eco pins: the pin comparison failed on the fault, as it must"

# Own checks on the ECO layout
# Chains, slices and the gate netlist are judged on the ECO database, and the
# testbenches are taken from the patched copy.
ECO_GATE_DIR ?= $(ECO_BUILD)/gate
ECO_GATE_NETLIST := $(ECO_GATE_DIR)/$(TOP).v
ECO_CROSSING_DIR ?= $(ECO_BUILD)/crossing
ECO_CHAIN_LENGTHS = $$(sed -n 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops.*/+chain\1_length=\2/p' $(ECO_SCAN_LOG))

.PHONY: check-eco-floorplan check-eco-slices check-eco-scan check-eco-x check-eco-crossing

check-eco-floorplan: $(ECO_ODB)
	$(LAYOUT_ENV) FLOORPLAN_DEF=$(ECO_BASE_DIR)/floorplan.def CHECKED_DEF=$(ECO_DEF) \
		$(PNR_CMD) scripts/check_floorplan.tcl

check-eco-slices: $(ECO_ODB)
	$(TEST_PYTHON) scripts/check_slices.py $(ECO_BASE_DIR)/slices.tsv $(ECO_DEF)
	$(TEST_PYTHON) scripts/check_slices.py $(ECO_BASE_DIR)/audio_capture.tsv $(ECO_DEF)

$(ECO_GATE_DIR)/netlist.sha: $(ECO_ODB) FORCE
	$(call content_stamp,$(ECO_ODB) scripts/write_netlist.tcl)

$(ECO_GATE_NETLIST): $(ECO_GATE_DIR)/netlist.sha
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) CHECKED_DB=$(ECO_ODB) NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(ECO_GATE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(ECO_GATE_DIR)/netlist.log; exit 1; }
	@grep "^netlist:" $(ECO_GATE_DIR)/netlist.log

# Run a simulation and pass only on its own PASS line: name, log, command
define eco_simulation
	@mkdir -p $(dir $(2))
	@echo "$(1): log in $(2)"
	@( $(3) ) > $(2) 2>&1; \
	status=$$?; \
	grep "^$(1):" $(2) || tail -20 $(2); \
	test $$status -eq 0 && test "$$(grep '^$(1):' $(2) | tail -n 1)" = "$(1): PASS" || \
		{ echo "$(1): FAILED, exit status $$status"; exit 1; }
endef

check-eco-scan: $(ECO_GATE_NETLIST) $(ECO_SCAN_LOG) $(ECO_DESIGN)
	$(call eco_simulation,scan flush,$(ECO_GATE_DIR)/scan_flush.log,lengths=$(ECO_CHAIN_LENGTHS); \
		test -n "$$lengths" || { echo "scan flush: no chain in $(ECO_SCAN_LOG)"; exit 1; }; \
		$(call gate_sim,scan_flush_tb,$(ECO_GATE_NETLIST) $(ECO_SOURCE)/tb/scan_flush_tb.sv $$lengths))

check-eco-x: $(ECO_GATE_NETLIST) $(ECO_DESIGN)
	$(call eco_simulation,reset x,$(ECO_GATE_DIR)/reset_x.log,$(call gate_sim,reset_x_tb,$(ECO_GATE_NETLIST) $(ECO_SOURCE)/tb/reset_x_tb.sv))

check-eco-crossing: $(ECO_DESIGN)
	$(call eco_simulation,crossing,$(ECO_CROSSING_DIR)/crossing.log,$(SIM_CMD) --top crossing_tb $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/crossing_tb.sv)

# Whole sign-off of release 1.1
# The ECO layout comes from the routed database of 1.0, so this part runs after it.
ECO_SIGNOFF_DIR ?= build/signoff/$(TOP)_eco
ECO_CHECKS := check-eco-crossing check-eco-floorplan check-eco-slices check-eco-scan check-eco-x check-eco-views check-eco-pins check-eco-sram-paths

.PHONY: eco-signoff

# The sign-off command stands on a line of its own, which make -n only prints;
# make runs every line that calls make, even under -n.
eco-signoff: eco-layout eco-power-sources eco-views
	@echo "eco signoff: whole run, report in $(ECO_SIGNOFF_DIR)"
	@mkdir -p $(dir $(ECO_SIGNOFF_DIR)); signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR); echo $$? > $(ECO_SIGNOFF_DIR).status
	@status=$$(cat $(ECO_SIGNOFF_DIR).status 2> /dev/null); test "$$status" = 0 || status=1; \
	for check in $(ECO_CHECKS); do \
		echo "eco signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0
