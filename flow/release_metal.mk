# Release 1.3: stream-fault interrupt as a metal-only change on the routed layout of release 1.2

# Results of the metal-only layout
# The metal stage writes the database, its DEF and GDS, the chain lengths and the
# nets that the used-spare table names by label. The RTL, the design description
# and the synthesized netlist are those of the 1.3 copy.
METAL_BUILD ?= build/metal
METAL_SOURCE ?= $(METAL_BUILD)/src
METAL_DESIGN ?= $(METAL_BUILD)/design.json
METAL_NETLIST ?= $(METAL_BUILD)/synth/$(TOP).v
METAL_LAYOUT_DIR ?= $(METAL_BUILD)/layout
METAL_LAYOUT_NAME ?= metal_final
METAL_ODB := $(METAL_LAYOUT_DIR)/$(METAL_LAYOUT_NAME).odb
METAL_DEF := $(METAL_LAYOUT_DIR)/$(METAL_LAYOUT_NAME).def
METAL_GDS := $(METAL_LAYOUT_DIR)/$(METAL_LAYOUT_NAME).gds
METAL_SCAN_LOG ?= $(METAL_LAYOUT_DIR)/scan_chains.log
METAL_NET_LABELS ?= $(METAL_LAYOUT_DIR)/metal_nets.tsv
METAL_USED_SPARES ?= flow/metal_spares.txt
METAL_CONFIG ?= signoff/$(TOP)_metal.toml
METAL_BASE_DIR := $(LAYOUT_DIR)

# Sign-off extraction of the metal layout
METAL_EXTRACTION := $(METAL_LAYOUT_DIR)/extraction_$(METAL_LAYOUT_NAME)
METAL_SPEF := $(METAL_EXTRACTION)/parasitics/slow_1p08V_125C.spef $(METAL_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

# Extract a metal layout with the 1.3 configuration
# The configuration names its DEF and GDS under build/metal/layout, so the rule
# serves only the layouts of that folder.
# It reruns only when the DEF, the merge, the design or the configuration changes.
METAL_STAMPS := $(METAL_BUILD)/stamps
.PRECIOUS: $(METAL_STAMPS)/extraction_%.sha
$(METAL_STAMPS)/extraction_$(METAL_LAYOUT_NAME).sha:

$(METAL_STAMPS)/extraction_%.sha: $(METAL_LAYOUT_DIR)/%.gds $(METAL_DESIGN) $(METAL_NETLIST) FORCE
	$(call content_stamp,$(METAL_LAYOUT_DIR)/$*.def $(METAL_STAMPS)/gds_$*.sha $(METAL_DESIGN) $(METAL_NETLIST) \
		$(METAL_CONFIG) $(EXTRACTION_COMMON),$(SIGNOFF_VERSION))

$(METAL_LAYOUT_DIR)/extraction_%/parasitics/slow_1p08V_125C.spef $(METAL_LAYOUT_DIR)/extraction_%/parasitics/fast_1p32V_m40C.spef &: $(METAL_STAMPS)/extraction_%.sha
	@echo "metal: sign-off extraction of $*"
	@signoff run $(METAL_CONFIG) -D layout=$* --only parasitics --out $(METAL_LAYOUT_DIR)/extraction_$* > $(METAL_LAYOUT_DIR)/extraction_$*.log 2>&1; \
		tail -3 $(METAL_LAYOUT_DIR)/extraction_$*.log
	@test -s $(METAL_LAYOUT_DIR)/extraction_$*/parasitics/slow_1p08V_125C.spef
	@test -s $(METAL_LAYOUT_DIR)/extraction_$*/parasitics/fast_1p32V_m40C.spef

# Supply feed points
# A metal-only change keeps the grid, so the feed points must equal the committed ones.
.PHONY: metal-power-sources

metal-power-sources: $(METAL_ODB)
	@$(TEST_PYTHON) scripts/power_sources.py $(METAL_DEF) $(METAL_LAYOUT_DIR)/power_sources.toml
	@diff signoff/power_sources.toml $(METAL_LAYOUT_DIR)/power_sources.toml > /dev/null || \
		{ echo "metal power sources: FAIL, the feed points of $(METAL_DEF) differ from signoff/power_sources.toml"; exit 1; }
	@echo "metal power sources: equal to signoff/power_sources.toml"

# Views of release 1.3
# Made like those of 1.2, from the metal layout into their own folder. The inner
# make takes the GDS and the extraction as they are (-o).
METAL_VIEWS_DIR ?= $(METAL_BUILD)/views
METAL_VIEW_ARGS = LAYOUT_DIR=$(METAL_LAYOUT_DIR) VIEW_LAYOUT=$(METAL_LAYOUT_NAME) VIEWS_DIR=$(METAL_VIEWS_DIR)
METAL_VIEW_HEADER := release 1.3, written by make metal-views from the metal-only layout. Do not edit.

.PHONY: metal-views check-metal-views

metal-views: $(METAL_GDS) $(METAL_SPEF)
	@$(MAKE) --no-print-directory views $(METAL_VIEW_ARGS) $(addprefix -o ,$(METAL_GDS) $(METAL_SPEF))
	@head -1 $(METAL_VIEWS_DIR)/$(TOP).lef | grep -qxF '# LEF abstract of $(TOP), $(ECO_VIEW_HEADER_1_0)' || \
		{ echo "metal views: unexpected first line in $(METAL_VIEWS_DIR)/$(TOP).lef"; exit 1; }
	@sed -i '1c # LEF abstract of $(TOP) $(METAL_VIEW_HEADER)' $(METAL_VIEWS_DIR)/$(TOP).lef
	@for lib in $(METAL_VIEWS_DIR)/$(TOP)_*.lib; do \
		head -1 $$lib | grep -qxF '/* Timing model of $(TOP), $(ECO_VIEW_HEADER_1_0) */' || \
			{ echo "metal views: unexpected first line in $$lib"; exit 1; }; \
		sed -i '1c /* Timing model of $(TOP) $(METAL_VIEW_HEADER) */' $$lib; \
	done
	@echo "metal views: release 1.3 headers in $(METAL_VIEWS_DIR)"

check-metal-views:
	@$(MAKE) --no-print-directory check-views $(METAL_VIEW_ARGS)

# Pins of release 1.3 against the committed abstract of 1.2
# A pin that moves or changes layer fails, and changed antenna figures are listed.
# The check is then run once on an abstract with one pin moved, and must fail there.
METAL_PINS_REFERENCE ?= views/1.2/$(TOP).lef

.PHONY: check-metal-pins

check-metal-pins:
	@$(TEST_PYTHON) scripts/compare_pins.py $(METAL_PINS_REFERENCE) $(METAL_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(METAL_VIEWS_DIR)_check
	@fault=$(METAL_VIEWS_DIR)_check/fault_pin.lef; \
	echo "metal pins: fault, the first pin shape moved up by 1 um"; \
	awk '/^ *PIN / { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
		$(METAL_VIEWS_DIR)/$(TOP).lef > $$fault; \
	diff $(METAL_VIEWS_DIR)/$(TOP).lef $$fault > /dev/null && { echo "metal pins: the fault changed nothing"; exit 1; }; \
	if $(TEST_PYTHON) scripts/compare_pins.py $(METAL_PINS_REFERENCE) $$fault > $${fault%.lef}.log; then \
		echo "metal pins: FAIL, the pin comparison passed a moved pin"; exit 1; fi; \
	grep "FAIL" $${fault%.lef}.log; \
	echo "metal pins: the pin comparison failed on the fault, as it must"

# Own checks on the metal layout
# No cell moves in a metal-only change, so the flops must lie exactly on their slots.
METAL_GATE_DIR ?= $(METAL_BUILD)/gate
METAL_GATE_NETLIST := $(METAL_GATE_DIR)/$(TOP).v
METAL_SLICE_LIMIT := 0
METAL_CHAIN_LENGTHS = $$(sed -n 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops.*/+chain\1_length=\2/p' $(METAL_SCAN_LOG))

.PHONY: check-metal-floorplan check-metal-slices check-metal-scan check-metal-x check-metal-sram-paths

# Used spare flops count as logic flops, and the table names the synchronizer stages
check-metal-floorplan: $(METAL_ODB)
	$(LAYOUT_ENV) FLOORPLAN_DEF=$(METAL_BASE_DIR)/floorplan.def CHECKED_DEF=$(METAL_DEF) USED_SPARES=$(METAL_USED_SPARES) \
		$(PNR_CMD) scripts/check_floorplan.tcl

check-metal-slices: $(METAL_ODB)
	$(TEST_PYTHON) scripts/check_slices.py $(METAL_BASE_DIR)/slices.tsv $(METAL_DEF) $(METAL_SLICE_LIMIT)
	$(TEST_PYTHON) scripts/check_slices.py $(METAL_BASE_DIR)/audio_capture.tsv $(METAL_DEF) $(METAL_SLICE_LIMIT)

$(METAL_GATE_DIR)/netlist.sha: $(METAL_ODB) FORCE
	$(call content_stamp,$(METAL_ODB) scripts/write_netlist.tcl)

$(METAL_GATE_NETLIST): $(METAL_GATE_DIR)/netlist.sha
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) CHECKED_DB=$(METAL_ODB) NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(METAL_GATE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(METAL_GATE_DIR)/netlist.log; exit 1; }
	@grep "^netlist:" $(METAL_GATE_DIR)/netlist.log

# Flush the chains with the lengths that the metal stage wrote, used spare flops included
check-metal-scan: $(METAL_GATE_NETLIST) $(METAL_DESIGN)
	$(call eco_simulation,scan flush,$(METAL_GATE_DIR)/scan_flush.log,lengths=$(METAL_CHAIN_LENGTHS); \
		test -n "$$lengths" || { echo "scan flush: no chain in $(METAL_SCAN_LOG)"; exit 1; }; \
		$(call gate_sim,scan_flush_tb,$(METAL_GATE_NETLIST) $(METAL_SOURCE)/tb/scan_flush_tb.sv $$lengths))

check-metal-x: $(METAL_GATE_NETLIST) $(METAL_DESIGN)
	$(call eco_simulation,reset x,$(METAL_GATE_DIR)/reset_x.log,$(call gate_sim,reset_x_tb,$(METAL_GATE_NETLIST) $(METAL_SOURCE)/tb/reset_x_tb.sv))

# Compare the SRAM paths of 1.3 with those of the 1.2 gate netlist
# The fault adds a load to an SRAM output on the 1.3 netlist, through an input of
# a 1.1 cell that both netlists hold.
check-metal-sram-paths: $(SPARE_GATE_NETLIST) $(METAL_GATE_NETLIST)
	@$(TEST_PYTHON) scripts/check_sram_paths.py $(KIT_SLOW_LIB) $(SPARE_GATE_NETLIST) $(METAL_GATE_NETLIST)
	@echo "sram paths: fault, one cell input moved onto an SRAM output (tests/faults/sram_load.py)"
	@$(TEST_PYTHON) tests/faults/sram_load.py $(METAL_GATE_NETLIST) $(METAL_GATE_DIR)/fault_sram_load.v
	@if $(TEST_PYTHON) scripts/check_sram_paths.py $(KIT_SLOW_LIB) $(SPARE_GATE_NETLIST) $(METAL_GATE_DIR)/fault_sram_load.v \
		> $(METAL_GATE_DIR)/fault_sram_load.log; then \
		echo "sram paths: FAIL, the check passed a new load on an SRAM path"; exit 1; fi
	@grep "FAIL " $(METAL_GATE_DIR)/fault_sram_load.log
	@echo "sram paths: the check failed on the fault, as it must"

# Whole sign-off of release 1.3
# The metal layout starts from the routed layout of 1.2, so this part runs after it.
METAL_SIGNOFF_DIR ?= build/signoff/$(TOP)_metal
METAL_CHECKS := check-metal-crossing check-metal-floorplan check-metal-floorplan-fault check-metal-slices \
	check-metal-scan check-metal-x check-metal-views check-metal-pins check-metal-sram-paths check-metal-spares

.PHONY: metal-signoff

# The sign-off command stands on a line of its own, which make -n only prints;
# make runs every line that calls make, even under -n.
metal-signoff: metal-layout metal-power-sources metal-views
	@echo "metal signoff: whole run, report in $(METAL_SIGNOFF_DIR)"
	@mkdir -p $(dir $(METAL_SIGNOFF_DIR)); signoff run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_DIR); echo $$? > $(METAL_SIGNOFF_DIR).status
	@status=$$(cat $(METAL_SIGNOFF_DIR).status 2> /dev/null); test "$$status" = 0 || status=1; \
	for check in $(METAL_CHECKS); do \
		echo "metal signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0

# Worst slack into the registers on the 1.2 and 1.3 layouts
# The changed nets are rerouted beside existing ones, which can reach any register,
# so the registers of every block are timed. Each corner is timed in a session of
# its own, on the sign-off extraction.
METAL_SLACK_DIR ?= $(METAL_BUILD)/slack
METAL_SLACK_REGISTERS ?= $(SPARE_SLACK_REGISTERS)
METAL_SLACK_LAYOUTS := $(SPARE_LAYOUT_DIR):$(SPARE_LAYOUT_NAME) $(METAL_LAYOUT_DIR):$(METAL_LAYOUT_NAME)

.PHONY: metal-register-slack

metal-register-slack: $(SPARE_ODB) $(SPARE_SPEF) $(METAL_ODB) $(METAL_SPEF)
	@mkdir -p $(METAL_SLACK_DIR)
	@rm -f $(METAL_SLACK_DIR)/register_slack.tsv
	@for layout in $(METAL_SLACK_LAYOUTS); do \
		for entry in $(SLACK_CORNERS); do \
			check=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
			table=$(METAL_SLACK_DIR)/register_slack_$${layout#*:}_$$check.tsv; \
			$(LAYOUT_ENV) RESULTS_DIR=$${layout%%:*} VIEW_LAYOUT=$${layout#*:} VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells \
				VIEW_SRAM_CORNER=$$sram VIEW_SDC=constraints/$(TOP)_func.sdc SLACK_CHECK=$$check SLACK_TABLE=$$table \
				SLACK_REGISTERS="$(METAL_SLACK_REGISTERS)" $(PNR_CMD) scripts/register_slack.tcl > $${table%.tsv}.log 2>&1 || \
				{ tail -20 $${table%.tsv}.log; exit 1; }; \
			sed "s|^|$${layout#*:}\t|" $$table >> $(METAL_SLACK_DIR)/register_slack.tsv; \
		done; \
	done
	@column -t -s "$$(printf '\t')" $(METAL_SLACK_DIR)/register_slack.tsv | cut -c1-160

# Committed views of release 1.3, with their pin table and what changed against 1.2
# The LEF abstract and the timing models are copied as built; the listing of
# pins and arcs against the 1.2 views is written beside them.
METAL_VIEWS_RECORD := views/1.3
METAL_VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: metal-view-record

metal-view-record:
	@test -s $(METAL_VIEWS_DIR)/$(TOP).lef || { echo "metal view record: run make metal-views first"; exit 1; }
	@mkdir -p $(METAL_VIEWS_RECORD)
	@cp $(METAL_VIEWS_DIR)/$(TOP).lef $(addprefix $(METAL_VIEWS_DIR)/$(TOP)_,$(addsuffix .lib,$(METAL_VIEW_CORNERS))) $(METAL_VIEWS_RECORD)/
	@python3 scripts/lef_pins.py $(METAL_VIEWS_RECORD)/$(TOP).lef > $(METAL_VIEWS_RECORD)/$(TOP)_pins.txt
	@{ echo "# Written by make metal-view-record with scripts/compare_pins.py and scripts/compare_arcs.py,"; \
		echo "# from views/1.2 and views/1.3. Do not edit."; \
		echo; echo "## Pins against views/1.2/$(TOP).lef"; \
		$(TEST_PYTHON) scripts/compare_pins.py views/1.2/$(TOP).lef $(METAL_VIEWS_RECORD)/$(TOP).lef || exit 1; \
		for corner in $(METAL_VIEW_CORNERS); do \
			echo; echo "## Arcs at $$corner against views/1.2"; \
			python3 scripts/compare_arcs.py views/1.2/$(TOP)_$$corner.lib $(METAL_VIEWS_RECORD)/$(TOP)_$$corner.lib || exit 1; \
		done; } > $(METAL_VIEWS_RECORD)/$(TOP)_changes.txt
	@grep "PASS\|tables moved" $(METAL_VIEWS_RECORD)/$(TOP)_changes.txt
