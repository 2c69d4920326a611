# Release 1.4: the 1.3 function as a new implementation on every layer, for less power

# Supply feed points
# The grid of 1.4 is that of 1.0, so the feed points must equal the committed ones.
.PHONY: power-power-sources

power-power-sources: $(POWER_ODB)
	@$(TEST_PYTHON) scripts/power_sources.py $(POWER_DEF) $(POWER_LAYOUT)/power_sources.toml
	@diff signoff/power_sources.toml $(POWER_LAYOUT)/power_sources.toml > /dev/null || \
		{ echo "power power sources: FAIL, the feed points of $(POWER_DEF) differ from signoff/power_sources.toml"; exit 1; }
	@echo "power power sources: equal to signoff/power_sources.toml"

# Views of release 1.4
# Made like those of 1.3, from the 1.4 layout into their own folder. The inner
# make takes the GDS and the extraction as they are (-o).
POWER_GDS := $(POWER_LAYOUT)/$(POWER_LAYOUT_NAME).gds
POWER_SPEF := $(call power_extraction,$(POWER_LAYOUT_NAME))
POWER_VIEWS_DIR ?= $(POWER_BUILD)/views
POWER_VIEW_ARGS = LAYOUT_DIR=$(POWER_LAYOUT) VIEW_LAYOUT=$(POWER_LAYOUT_NAME) VIEWS_DIR=$(POWER_VIEWS_DIR)
POWER_VIEW_HEADER := release 1.4, written by make power-views from the 1.4 layout. Do not edit.

.PHONY: power-views check-power-views check-power-pins

power-views: $(POWER_GDS) $(POWER_SPEF)
	@$(MAKE) --no-print-directory views $(POWER_VIEW_ARGS) $(addprefix -o ,$(POWER_GDS) $(POWER_SPEF))
	@head -1 $(POWER_VIEWS_DIR)/$(TOP).lef | grep -qxF '# LEF abstract of $(TOP), $(ECO_VIEW_HEADER_1_0)' || \
		{ echo "power views: unexpected first line in $(POWER_VIEWS_DIR)/$(TOP).lef"; exit 1; }
	@sed -i '1c # LEF abstract of $(TOP) $(POWER_VIEW_HEADER)' $(POWER_VIEWS_DIR)/$(TOP).lef
	@for lib in $(POWER_VIEWS_DIR)/$(TOP)_*.lib; do \
		head -1 $$lib | grep -qxF '/* Timing model of $(TOP), $(ECO_VIEW_HEADER_1_0) */' || \
			{ echo "power views: unexpected first line in $$lib"; exit 1; }; \
		sed -i '1c /* Timing model of $(TOP) $(POWER_VIEW_HEADER) */' $$lib; \
	done
	@echo "power views: release 1.4 headers in $(POWER_VIEWS_DIR)"

check-power-views:
	@$(MAKE) --no-print-directory check-views $(POWER_VIEW_ARGS)

# Pins of release 1.4 against the committed abstract of 1.3
# A pin that moves or changes layer fails. The check is then run once on an
# abstract with one pin moved, and must fail there.
POWER_PINS_REFERENCE ?= views/1.3/$(TOP).lef

check-power-pins:
	@$(TEST_PYTHON) scripts/compare_pins.py $(POWER_PINS_REFERENCE) $(POWER_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(POWER_VIEWS_DIR)_check
	@fault=$(POWER_VIEWS_DIR)_check/fault_pin.lef; \
	echo "power pins: fault, the first pin shape moved up by 1 um"; \
	awk '/^ *PIN / { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
		$(POWER_VIEWS_DIR)/$(TOP).lef > $$fault; \
	diff $(POWER_VIEWS_DIR)/$(TOP).lef $$fault > /dev/null && { echo "power pins: the fault changed nothing"; exit 1; }; \
	if $(TEST_PYTHON) scripts/compare_pins.py $(POWER_PINS_REFERENCE) $$fault > $${fault%.lef}.log; then \
		echo "power pins: FAIL, the pin comparison passed a moved pin"; exit 1; fi; \
	grep "FAIL" $${fault%.lef}.log; \
	echo "power pins: the pin comparison failed on the fault, as it must"

# Whole sign-off of release 1.4
# The floorplan and pins of 1.4 are read from the 1.3 layout, so this part runs after it.
POWER_WHOLE_DIR ?= build/signoff/$(TOP)_power
POWER_CHECKS ?= check-power-frame check-power-crossing check-power-floorplan check-power-floorplan-fault check-power-slices check-power-scan check-power-x \
	check-power-views check-power-pins check-power-spares check-power-spares-fault

.PHONY: power-signoff

# The sign-off command stands on a line of its own, which make -n only prints;
# make runs every line that calls make, even under -n.
power-signoff: power-layout power-power-sources power-views
	@echo "power signoff: whole run, report in $(POWER_WHOLE_DIR)"
	@mkdir -p $(dir $(POWER_WHOLE_DIR)); signoff run $(POWER_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(POWER_WHOLE_DIR); echo $$? > $(POWER_WHOLE_DIR).status
	@status=$$(cat $(POWER_WHOLE_DIR).status 2> /dev/null); test "$$status" = 0 || status=1; \
	for check in $(POWER_CHECKS); do \
		echo "power signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0

# SRAM read paths by class on the 1.3 and 1.4 layouts
# A new implementation has new cones, so the slack into the register that each
# class of read path ends on is compared instead of the cones themselves.
# Each corner is timed in a session of its own, on the sign-off extraction.
POWER_SLACK_DIR ?= $(POWER_BUILD)/slack
POWER_SLACK_REGISTERS ?= u_core.u_fetch.bundle_q* u_core.u_data.load_first_q* u_core.u_data.load_second_q* u_agent.response_q*
POWER_SLACK_LAYOUTS := $(METAL_LAYOUT_DIR):$(METAL_LAYOUT_NAME) $(POWER_LAYOUT):$(POWER_LAYOUT_NAME)

.PHONY: power-sram-slack

power-sram-slack: $(METAL_ODB) $(METAL_SPEF) $(POWER_ODB) $(POWER_SPEF)
	@mkdir -p $(POWER_SLACK_DIR)
	@rm -f $(POWER_SLACK_DIR)/sram_slack.tsv
	@for layout in $(POWER_SLACK_LAYOUTS); do \
		for entry in $(SLACK_CORNERS); do \
			check=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
			table=$(POWER_SLACK_DIR)/sram_slack_$${layout#*:}_$$check.tsv; \
			$(LAYOUT_ENV) RESULTS_DIR=$${layout%%:*} VIEW_LAYOUT=$${layout#*:} VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells \
				VIEW_SRAM_CORNER=$$sram VIEW_SDC=constraints/$(TOP)_func.sdc SLACK_CHECK=$$check SLACK_TABLE=$$table \
				SLACK_REGISTERS="$(POWER_SLACK_REGISTERS)" $(PNR_CMD) scripts/register_slack.tcl > $${table%.tsv}.log 2>&1 || \
				{ tail -20 $${table%.tsv}.log; exit 1; }; \
			sed "s|^|$${layout#*:}\t|" $$table >> $(POWER_SLACK_DIR)/sram_slack.tsv; \
		done; \
	done
	@column -t -s "$$(printf '\t')" $(POWER_SLACK_DIR)/sram_slack.tsv | cut -c1-160

# Slew and skew of the gated clock nets of ten flops or fewer, each corner in a session of its own
POWER_GATED_DIR ?= $(POWER_BUILD)

.PHONY: power-gated-nets

power-gated-nets: $(POWER_ODB) $(POWER_SPEF)
	@mkdir -p $(POWER_GATED_DIR)
	@for entry in $(SLACK_CORNERS); do \
		rest=$${entry#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
		report=$(POWER_GATED_DIR)/gated_nets_$$corner.txt; \
		echo "power gated nets: $$corner, log in $${report%.txt}.log"; \
		$(POWER_CHECK_ENV) VIEW_LAYOUT=$(POWER_LAYOUT_NAME) VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells VIEW_SRAM_CORNER=$$sram \
			VIEW_SDC=constraints/$(TOP)_func.sdc GATED_NETS_REPORT=$$report $(PNR_CMD) scripts/gated_nets.tcl > $${report%.txt}.log 2>&1 || \
			{ grep "^gated nets: FAIL" $${report%.txt}.log || tail -20 $${report%.txt}.log; exit 1; }; \
		cat $$report; \
	done

# Power breakdown of the 1.4 sign-off run against that of 1.3
# It reads the power folder of the whole 1.4 run and counts the SRAM accesses in
# the 1.4 workload run, as make power-analysis does for 1.3.
POWER_ANALYSIS_14 := $(POWER_ANALYSIS_DIR)/power_1.4.txt
POWER_COUNTS_14 := $(POWER_ANALYSIS_DIR)/counts_1.4.txt
POWER_WORKLOAD_14 = $(shell python3 -c 'import json; print(next(entry for entry in json.load(open("$(POWER_DESIGN)"))["bench"]["plusargs"] if "+test=workload" in entry))' 2> /dev/null)
POWER_RTL_FILES_14 = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))' 2> /dev/null)

.PHONY: power-analysis-1.4

power-analysis-1.4: $(POWER_DESIGN)
	@test -f $(POWER_WHOLE_DIR)/power/instances.tsv && test -f $(POWER_WHOLE_DIR)/activity/run.log || \
		{ echo "power analysis: no power report in $(POWER_WHOLE_DIR), run make power-signoff first"; exit 1; }
	@test -n "$(POWER_WORKLOAD_14)" || { echo "power analysis: $(POWER_DESIGN) names no workload run"; exit 1; }
	@mkdir -p $(POWER_ANALYSIS_DIR)
	@from=$$(sed -n 's/^FIGURE program_start_ns //p' $(POWER_WHOLE_DIR)/activity/run.log); \
	to=$$(sed -n 's/^FIGURE program_end_ns //p' $(POWER_WHOLE_DIR)/activity/run.log); \
	test -n "$$from" && test -n "$$to" || { echo "power analysis: no FIGURE window in $(POWER_WHOLE_DIR)/activity/run.log"; exit 1; }; \
	echo "power analysis: counting simulation of 1.4, window $$from to $$to ns, log in $(POWER_ANALYSIS_DIR)/counts_1.4.log"; \
	$(SIM_CMD) --top $(BENCH_TOP) -I $(POWER_SOURCE)/tb $(POWER_RTL_FILES_14) $(POWER_SOURCE)/tb/dsp_core_tb.sv \
		scripts/power_counters.sv $(POWER_WORKLOAD_14) +period_ns=$(CORE_PERIOD) +power_from_ns=$$from +power_to_ns=$$to \
		> $(POWER_ANALYSIS_DIR)/counts_1.4.log 2>&1 || { tail -20 $(POWER_ANALYSIS_DIR)/counts_1.4.log; exit 1; }; \
	grep -v "^POWER " $(POWER_ANALYSIS_DIR)/counts_1.4.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "power analysis: the workload run did not pass"; exit 1; }; \
	grep -qx "FIGURE program_start_ns $$from" $(POWER_ANALYSIS_DIR)/counts_1.4.log && grep -qx "FIGURE program_end_ns $$to" $(POWER_ANALYSIS_DIR)/counts_1.4.log || \
		{ echo "power analysis: the counting run's window differs from the sign-off run's"; exit 1; }; \
	{ echo "window_ns $$from $$to"; sed -n 's/^POWER //p' $(POWER_ANALYSIS_DIR)/counts_1.4.log; } > $(POWER_COUNTS_14)
	@$(TEST_PYTHON) scripts/power_breakdown.py --signoff $(POWER_WHOLE_DIR) --def $(POWER_DEF) \
		--counts $(POWER_COUNTS_14) --output $(POWER_ANALYSIS_14) --commit $$(git rev-parse HEAD) --label 1.4 || \
		{ rm -f $(POWER_ANALYSIS_14); exit 1; }
	@head -n 20 $(POWER_ANALYSIS_14)

# Committed views of release 1.4, with their pin table and what changed against 1.3
POWER_VIEWS_RECORD := views/1.4
POWER_VIEWS_BASE := views/1.3/$(TOP)
POWER_VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: power-view-record

power-view-record:
	@test -s $(POWER_VIEWS_DIR)/$(TOP).lef || { echo "power view record: run make power-views first"; exit 1; }
	@mkdir -p $(POWER_VIEWS_RECORD)
	@cp $(POWER_VIEWS_DIR)/$(TOP).lef $(addprefix $(POWER_VIEWS_DIR)/$(TOP)_,$(addsuffix .lib,$(POWER_VIEW_CORNERS))) $(POWER_VIEWS_RECORD)/
	@python3 scripts/lef_pins.py $(POWER_VIEWS_RECORD)/$(TOP).lef > $(POWER_VIEWS_RECORD)/$(TOP)_pins.txt
	@{ echo "# Written by make power-view-record with scripts/compare_pins.py and scripts/compare_arcs.py,"; \
		echo "# from $(dir $(POWER_VIEWS_BASE)) and $(POWER_VIEWS_RECORD). Do not edit."; \
		echo; echo "## Pins against $(POWER_VIEWS_BASE).lef"; \
		$(TEST_PYTHON) scripts/compare_pins.py $(POWER_VIEWS_BASE).lef $(POWER_VIEWS_RECORD)/$(TOP).lef || exit 1; \
		for corner in $(POWER_VIEW_CORNERS); do \
			echo; echo "## Arcs at $$corner against $(dir $(POWER_VIEWS_BASE))"; \
			python3 scripts/compare_arcs.py $(POWER_VIEWS_BASE)_$$corner.lib $(POWER_VIEWS_RECORD)/$(TOP)_$$corner.lib || exit 1; \
		done; } > $(POWER_VIEWS_RECORD)/$(TOP)_changes.txt
	@grep "PASS\|tables moved" $(POWER_VIEWS_RECORD)/$(TOP)_changes.txt

# Outline and pins of release 1.3, which the 1.4 layout keeps
# The 1.4 floorplan and pin stages read them from flow/power_frame.def, so that
# the 1.4 flow runs without the 1.3 layout (in CI, for one). The file is written
# from the routed 1.3 DEF and committed; check-power-frame writes it again and
# compares.
POWER_FRAME := flow/power_frame.def
POWER_FRAME_BUILT := $(POWER_BUILD)/power_frame.def

.PHONY: power-frame check-power-frame

define write_power_frame
	@mkdir -p $(dir $(2))
	@{ echo "# Outline and signal pins of release 1.3, written by make power-frame from the routed"; \
		echo "# 1.3 layout ($(1)). Do not edit."; \
		grep "^VERSION \|^DIVIDERCHAR \|^BUSBITCHARS \|^DESIGN \|^UNITS \|^DIEAREA " $(1); \
		sed -n '/^PINS /,/^END PINS/p' $(1); \
		echo "END DESIGN"; } > $(2)
	@grep -q "^DIEAREA " $(2) && grep -q "^END PINS" $(2) || { echo "power frame: no outline or pins in $(1)"; exit 1; }
endef

power-frame: $(METAL_ODB)
	$(call write_power_frame,$(METAL_DEF),$(POWER_FRAME))
	@echo "power frame: $(POWER_FRAME) written from $(METAL_DEF)"

check-power-frame: $(METAL_ODB)
	$(call write_power_frame,$(METAL_DEF),$(POWER_FRAME_BUILT))
	@diff -q $(POWER_FRAME) $(POWER_FRAME_BUILT) > /dev/null || \
		{ echo "power frame: FAIL, $(POWER_FRAME) differs from the outline and pins of $(METAL_DEF)"; exit 1; }
	@echo "power frame: $(POWER_FRAME) equals the outline and pins of $(METAL_DEF)"
