# Release 1.2: spare cells on the routed layout of release 1.1

# Results of the spare layout
# The spare stage writes the database, its DEF and GDS. The RTL, the design
# description and the synthesized netlist are those of release 1.1.
SPARE_BUILD := build/spare
SPARE_LAYOUT_DIR ?= $(SPARE_BUILD)/layout
SPARE_LAYOUT_NAME ?= spare_final
SPARE_ODB := $(SPARE_LAYOUT_DIR)/$(SPARE_LAYOUT_NAME).odb
SPARE_DEF := $(SPARE_LAYOUT_DIR)/$(SPARE_LAYOUT_NAME).def
SPARE_GDS := $(SPARE_LAYOUT_DIR)/$(SPARE_LAYOUT_NAME).gds
SPARE_CONFIG ?= signoff/$(TOP)_spare.toml
SPARE_BASE_DIR := $(LAYOUT_DIR)

# Sign-off extraction of the spare layout
SPARE_EXTRACTION := $(SPARE_LAYOUT_DIR)/extraction_$(SPARE_LAYOUT_NAME)
SPARE_SPEF := $(SPARE_EXTRACTION)/parasitics/slow_1p08V_125C.spef $(SPARE_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

# Extract a spare layout with the 1.2 configuration
# The configuration names its DEF and GDS under build/spare/layout, so the rule
# serves only the layouts of that folder.
# It reruns only when the DEF, the merge, the design or the configuration changes.
SPARE_STAMPS := $(SPARE_BUILD)/stamps
.PRECIOUS: $(SPARE_STAMPS)/extraction_%.sha
$(SPARE_STAMPS)/extraction_$(SPARE_LAYOUT_NAME).sha:

$(SPARE_STAMPS)/extraction_%.sha: $(SPARE_LAYOUT_DIR)/%.gds $(ECO_DESIGN) $(ECO_NETLIST) FORCE
	$(call content_stamp,$(SPARE_LAYOUT_DIR)/$*.def $(SPARE_STAMPS)/gds_$*.sha $(ECO_DESIGN) $(ECO_NETLIST) \
		$(SPARE_CONFIG) $(EXTRACTION_COMMON),$(SIGNOFF_VERSION))

$(SPARE_LAYOUT_DIR)/extraction_%/parasitics/slow_1p08V_125C.spef $(SPARE_LAYOUT_DIR)/extraction_%/parasitics/fast_1p32V_m40C.spef &: $(SPARE_STAMPS)/extraction_%.sha
	@echo "spare: sign-off extraction of $*"
	@signoff run $(SPARE_CONFIG) -D layout=$* --only parasitics --out $(SPARE_LAYOUT_DIR)/extraction_$* > $(SPARE_LAYOUT_DIR)/extraction_$*.log 2>&1; \
		tail -3 $(SPARE_LAYOUT_DIR)/extraction_$*.log
	@test -s $(SPARE_LAYOUT_DIR)/extraction_$*/parasitics/slow_1p08V_125C.spef
	@test -s $(SPARE_LAYOUT_DIR)/extraction_$*/parasitics/fast_1p32V_m40C.spef

# Supply feed points
# Spare cells take no supply stripe, so the feed points must equal the committed ones.
.PHONY: spare-power-sources

spare-power-sources: $(SPARE_ODB)
	@$(TEST_PYTHON) scripts/power_sources.py $(SPARE_DEF) $(SPARE_LAYOUT_DIR)/power_sources.toml
	@diff signoff/power_sources.toml $(SPARE_LAYOUT_DIR)/power_sources.toml > /dev/null || \
		{ echo "spare power sources: FAIL, the feed points of $(SPARE_DEF) differ from signoff/power_sources.toml"; exit 1; }
	@echo "spare power sources: equal to signoff/power_sources.toml"

# Views of release 1.2
# Made like those of 1.1, from the spare layout into their own folder. The inner
# make takes the GDS and the extraction as they are (-o).
SPARE_VIEWS_DIR ?= $(SPARE_BUILD)/views
SPARE_VIEW_ARGS = LAYOUT_DIR=$(SPARE_LAYOUT_DIR) VIEW_LAYOUT=$(SPARE_LAYOUT_NAME) VIEWS_DIR=$(SPARE_VIEWS_DIR)
SPARE_VIEW_HEADER := release 1.2, written by make spare-views from the spare-cell layout. Do not edit.

.PHONY: spare-views check-spare-views

spare-views: $(SPARE_GDS) $(SPARE_SPEF)
	@$(MAKE) --no-print-directory views $(SPARE_VIEW_ARGS) $(addprefix -o ,$(SPARE_GDS) $(SPARE_SPEF))
	@head -1 $(SPARE_VIEWS_DIR)/$(TOP).lef | grep -qxF '# LEF abstract of $(TOP), $(ECO_VIEW_HEADER_1_0)' || \
		{ echo "spare views: unexpected first line in $(SPARE_VIEWS_DIR)/$(TOP).lef"; exit 1; }
	@sed -i '1c # LEF abstract of $(TOP) $(SPARE_VIEW_HEADER)' $(SPARE_VIEWS_DIR)/$(TOP).lef
	@for lib in $(SPARE_VIEWS_DIR)/$(TOP)_*.lib; do \
		head -1 $$lib | grep -qxF '/* Timing model of $(TOP), $(ECO_VIEW_HEADER_1_0) */' || \
			{ echo "spare views: unexpected first line in $$lib"; exit 1; }; \
		sed -i '1c /* Timing model of $(TOP) $(SPARE_VIEW_HEADER) */' $$lib; \
	done
	@echo "spare views: release 1.2 headers in $(SPARE_VIEWS_DIR)"

check-spare-views:
	@$(MAKE) --no-print-directory check-views $(SPARE_VIEW_ARGS)

# Pins of release 1.2 against the committed abstract of 1.1
# A pin that moves or changes layer fails, and changed antenna figures are listed.
# The check is then run once on an abstract with one pin moved, and must fail there.
SPARE_PINS_REFERENCE ?= views/1.1/$(TOP).lef

.PHONY: check-spare-pins

check-spare-pins:
	@$(TEST_PYTHON) scripts/compare_pins.py $(SPARE_PINS_REFERENCE) $(SPARE_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(SPARE_VIEWS_DIR)_check
	@fault=$(SPARE_VIEWS_DIR)_check/fault_pin.lef; \
	echo "spare pins: fault, the first pin shape moved up by 1 um"; \
	awk '/^ *PIN / { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
		$(SPARE_VIEWS_DIR)/$(TOP).lef > $$fault; \
	diff $(SPARE_VIEWS_DIR)/$(TOP).lef $$fault > /dev/null && { echo "spare pins: the fault changed nothing"; exit 1; }; \
	if $(TEST_PYTHON) scripts/compare_pins.py $(SPARE_PINS_REFERENCE) $$fault > $${fault%.lef}.log; then \
		echo "spare pins: FAIL, the pin comparison passed a moved pin"; exit 1; fi; \
	grep "FAIL" $${fault%.lef}.log; \
	echo "spare pins: the pin comparison failed on the fault, as it must"

# Own checks on the spare layout
# Every logic cell keeps its place, so the flops must lie exactly on their slots.
SPARE_GATE_DIR ?= $(SPARE_BUILD)/gate
SPARE_GATE_NETLIST := $(SPARE_GATE_DIR)/$(TOP).v
SPARE_SLICE_LIMIT := 0

.PHONY: check-spare-floorplan check-spare-slices check-spare-scan check-spare-x check-spare-sram-paths

check-spare-floorplan: $(SPARE_ODB)
	$(LAYOUT_ENV) FLOORPLAN_DEF=$(SPARE_BASE_DIR)/floorplan.def CHECKED_DEF=$(SPARE_DEF) \
		$(PNR_CMD) scripts/check_floorplan.tcl

check-spare-slices: $(SPARE_ODB)
	$(TEST_PYTHON) scripts/check_slices.py $(SPARE_BASE_DIR)/slices.tsv $(SPARE_DEF) $(SPARE_SLICE_LIMIT)
	$(TEST_PYTHON) scripts/check_slices.py $(SPARE_BASE_DIR)/audio_capture.tsv $(SPARE_DEF) $(SPARE_SLICE_LIMIT)

$(SPARE_GATE_DIR)/netlist.sha: $(SPARE_ODB) FORCE
	$(call content_stamp,$(SPARE_ODB) scripts/write_netlist.tcl)

$(SPARE_GATE_NETLIST): $(SPARE_GATE_DIR)/netlist.sha
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) CHECKED_DB=$(SPARE_ODB) NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(SPARE_GATE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(SPARE_GATE_DIR)/netlist.log; exit 1; }
	@grep "^netlist:" $(SPARE_GATE_DIR)/netlist.log

# Flush the chains with the lengths of 1.1, since no spare flop is on a chain
check-spare-scan: $(SPARE_GATE_NETLIST) $(ECO_SCAN_LOG) $(ECO_DESIGN)
	$(call eco_simulation,scan flush,$(SPARE_GATE_DIR)/scan_flush.log,lengths=$(ECO_CHAIN_LENGTHS); \
		test -n "$$lengths" || { echo "scan flush: no chain in $(ECO_SCAN_LOG)"; exit 1; }; \
		$(call gate_sim,scan_flush_tb,$(SPARE_GATE_NETLIST) $(ECO_SOURCE)/tb/scan_flush_tb.sv $$lengths))

check-spare-x: $(SPARE_GATE_NETLIST) $(ECO_DESIGN)
	$(call eco_simulation,reset x,$(SPARE_GATE_DIR)/reset_x.log,$(call gate_sim,reset_x_tb,$(SPARE_GATE_NETLIST) $(ECO_SOURCE)/tb/reset_x_tb.sv))

# Compare the SRAM paths of 1.2 with those of the 1.1 gate netlist
# The fault adds a load to an SRAM output on the 1.2 netlist, through an input of
# a 1.1 cell that both netlists hold.
check-spare-sram-paths: $(ECO_GATE_NETLIST) $(SPARE_GATE_NETLIST)
	@$(TEST_PYTHON) scripts/check_sram_paths.py $(KIT_SLOW_LIB) $(ECO_GATE_NETLIST) $(SPARE_GATE_NETLIST)
	@echo "sram paths: fault, one cell input moved onto an SRAM output (tests/faults/sram_load.py)"
	@$(TEST_PYTHON) tests/faults/sram_load.py $(SPARE_GATE_NETLIST) $(SPARE_GATE_DIR)/fault_sram_load.v
	@if $(TEST_PYTHON) scripts/check_sram_paths.py $(KIT_SLOW_LIB) $(ECO_GATE_NETLIST) $(SPARE_GATE_DIR)/fault_sram_load.v \
		> $(SPARE_GATE_DIR)/fault_sram_load.log; then \
		echo "sram paths: FAIL, the check passed a new load on an SRAM path"; exit 1; fi
	@grep "FAIL " $(SPARE_GATE_DIR)/fault_sram_load.log
	@echo "sram paths: the check failed on the fault, as it must"

# Whole sign-off of release 1.2
# The spare layout starts from the routed layout of 1.1, so this part runs after it.
# The RTL is that of 1.1, so its crossing test is run as it stands.
SPARE_SIGNOFF_DIR ?= build/signoff/$(TOP)_spare
SPARE_CHECKS := check-eco-crossing check-spare-floorplan check-spare-floorplan-fault check-spare-slices \
	check-spare-scan check-spare-x check-spare-views check-spare-pins check-spare-sram-paths check-spares

.PHONY: spare-signoff

# The sign-off command stands on a line of its own, which make -n only prints;
# make runs every line that calls make, even under -n.
spare-signoff: spare-layout spare-power-sources spare-views
	@echo "spare signoff: whole run, report in $(SPARE_SIGNOFF_DIR)"
	@mkdir -p $(dir $(SPARE_SIGNOFF_DIR)); signoff run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SPARE_SIGNOFF_DIR); echo $$? > $(SPARE_SIGNOFF_DIR).status
	@status=$$(cat $(SPARE_SIGNOFF_DIR).status 2> /dev/null); test "$$status" = 0 || status=1; \
	for check in $(SPARE_CHECKS); do \
		echo "spare signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0

# Worst slack into the registers on the 1.1 and 1.2 layouts
# The spare flops load clock leaves and the tie wires reroute existing nets, which
# can reach any register, so the registers of every block are timed. Each corner
# is timed in a session of its own, on the sign-off extraction.
SPARE_SLACK_DIR ?= $(SPARE_BUILD)/slack
SPARE_SLACK_REGISTERS ?= u_core.* u_cordic.* u_rcv.* u_dma.* u_mic.* u_regs.* u_agent.* u_bridge.*
SPARE_SLACK_LAYOUTS := $(ECO_LAYOUT_DIR):$(ECO_LAYOUT_NAME) $(SPARE_LAYOUT_DIR):$(SPARE_LAYOUT_NAME)

.PHONY: spare-register-slack

spare-register-slack: $(ECO_ODB) $(ECO_SPEF) $(SPARE_ODB) $(SPARE_SPEF)
	@mkdir -p $(SPARE_SLACK_DIR)
	@rm -f $(SPARE_SLACK_DIR)/register_slack.tsv
	@for layout in $(SPARE_SLACK_LAYOUTS); do \
		for entry in $(SLACK_CORNERS); do \
			check=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
			table=$(SPARE_SLACK_DIR)/register_slack_$${layout#*:}_$$check.tsv; \
			$(LAYOUT_ENV) RESULTS_DIR=$${layout%%:*} VIEW_LAYOUT=$${layout#*:} VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells \
				VIEW_SRAM_CORNER=$$sram VIEW_SDC=constraints/$(TOP)_func.sdc SLACK_CHECK=$$check SLACK_TABLE=$$table \
				SLACK_REGISTERS="$(SPARE_SLACK_REGISTERS)" $(PNR_CMD) scripts/register_slack.tcl > $${table%.tsv}.log 2>&1 || \
				{ tail -20 $${table%.tsv}.log; exit 1; }; \
			sed "s|^|$${layout#*:}\t|" $$table >> $(SPARE_SLACK_DIR)/register_slack.tsv; \
		done; \
	done
	@column -t -s "$$(printf '\t')" $(SPARE_SLACK_DIR)/register_slack.tsv | cut -c1-160
