# Release 2.0: the derivative dsp_core_2k, its views and its sign-off

# Supply feed points of the routed grid
# The 2.0 grid is taller than that of 1.4, so its feed points are written anew.
DERIV_SOURCES := signoff/power_sources_2k.toml
DERIV_VIEW_LAYOUT ?= eco_third

.PHONY: derivative-power-sources

derivative-power-sources: $(DERIV_LAYOUT)/$(DERIV_VIEW_LAYOUT).odb
	$(TEST_PYTHON) scripts/power_sources.py $(DERIV_LAYOUT)/$(DERIV_VIEW_LAYOUT).def $(DERIV_SOURCES)

# Views of release 2.0
# The view scripts of 1.x write files named dsp_core, so each is written in a
# work folder and renamed. The LEF macro, the netlist module, the Liberty cell
# and the GDS top cell take the block's name, dsp_core_2k. The Liberty library
# is renamed too, so that a chip library can hold both macros.
DERIV_GDS = $(DERIV_LAYOUT)/$(DERIV_VIEW_LAYOUT).gds
DERIV_SPEF = $(DERIV_LAYOUT)/extraction_$(DERIV_VIEW_LAYOUT)/parasitics/slow_1p08V_125C.spef \
	$(DERIV_LAYOUT)/extraction_$(DERIV_VIEW_LAYOUT)/parasitics/fast_1p32V_m40C.spef
DERIV_VIEWS_DIR ?= $(DERIV_BUILD)/views
DERIV_VIEW_WORK = $(DERIV_VIEWS_DIR)_work
DERIV_VIEW_CHECK = $(DERIV_VIEWS_DIR)_check
DERIV_VIEW_HEADER := release 2.0, written by make derivative-views from the 2.0 layout. Do not edit.

# Shell lines that take a corner entry apart and set a timing session's environment
define derivative_view_corner
corner=$${entry%%:*}; rest=$${entry#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
session="$(DERIV_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS) VIEW_LAYOUT=$(DERIV_VIEW_LAYOUT) VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells VIEW_SRAM_CORNER=$$sram"
endef

.PHONY: derivative-views check-derivative-views

derivative-views: $(DERIV_GDS) $(DERIV_SPEF)
	@rm -rf $(DERIV_VIEWS_DIR) $(DERIV_VIEW_WORK)
	@mkdir -p $(DERIV_VIEWS_DIR) $(DERIV_VIEW_WORK)
	@for entry in $(VIEW_CORNERS); do \
		$(derivative_view_corner); \
		for mode in $(VIEW_MODES); do \
			echo "derivative views: $$mode constraints at $$corner"; \
			env $$session VIEW_MODE=$$mode VIEW_SDC=constraints/$(TOP)_$$mode.sdc \
				VIEW_OUTPUT=$(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$${mode}_$$corner.sdc \
				VIEW_MODEL_SDC=$(DERIV_VIEW_WORK)/model_$${mode}_$$corner.sdc \
				$(PNR_CMD) scripts/sdc_view.tcl > $(DERIV_VIEW_WORK)/sdc_$${mode}_$$corner.log 2>&1 || \
				{ tail -20 $(DERIV_VIEW_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
			grep "^sdc view: .* counts from" $(DERIV_VIEW_WORK)/sdc_$${mode}_$$corner.log; \
		done; \
		echo "derivative views: $$corner, log in $(DERIV_VIEW_WORK)/$$corner.log"; \
		env $$session VIEWS_DIR=$(DERIV_VIEW_WORK) VIEW_SDC=$(DERIV_VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc \
			$(PNR_CMD) flow/views.tcl > $(DERIV_VIEW_WORK)/$$corner.log 2>&1 || { tail -20 $(DERIV_VIEW_WORK)/$$corner.log; exit 1; }; \
		cp $(DERIV_LAYOUT)/extraction_$(DERIV_VIEW_LAYOUT)/parasitics/$$corner.spef $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.spef; \
	done
	@# Rename the abstract and the netlist, and require the block's name in each
	@grep -qx "MACRO $(DERIV_TOP)" $(DERIV_VIEW_WORK)/$(TOP).lef || { echo "derivative views: no MACRO $(DERIV_TOP) in the abstract"; exit 1; }
	@sed -e '1i # LEF abstract of $(DERIV_TOP), $(DERIV_VIEW_HEADER)' -e '1{/^# generated-by:/d}' \
		$(DERIV_VIEW_WORK)/$(TOP).lef > $(DERIV_VIEWS_DIR)/$(DERIV_TOP).lef
	@grep -q "^module $(DERIV_TOP) " $(DERIV_VIEW_WORK)/$(TOP).v || { echo "derivative views: no module $(DERIV_TOP) in the netlist"; exit 1; }
	@cp $(DERIV_VIEW_WORK)/$(TOP).v $(DERIV_VIEWS_DIR)/$(DERIV_TOP).v
	@# Rename each timing model and its library
	@for entry in $(VIEW_CORNERS); do \
		corner=$${entry%%:*}; \
		model=$(DERIV_VIEW_WORK)/$(TOP)_$$corner.lib; \
		test "$$(grep -c '^library ($(TOP)_'$$corner')' $$model)" = 1 && test "$$(grep -c '^  cell ("$(DERIV_TOP)")' $$model)" = 1 || \
			{ echo "derivative views: $$model does not hold one library $(TOP)_$$corner with one cell $(DERIV_TOP)"; exit 1; }; \
		sed -e '1i /* Timing model of $(DERIV_TOP), $(DERIV_VIEW_HEADER) */' -e '1{/^\/\* generated-by:/d}' \
			-e 's/^library ($(TOP)_'$$corner')/library ($(DERIV_TOP)_'$$corner')/' $$model > $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.lib; \
	done
	@cp $(DERIV_GDS) $(DERIV_VIEWS_DIR)/$(DERIV_TOP).gds
	@top=$$($(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); print(" ".join(cell.name for cell in layout.top_cells()))' \
		$(DERIV_VIEWS_DIR)/$(DERIV_TOP).gds); \
	test "$$top" = "$(DERIV_TOP)" || { echo "derivative views: the GDS top cells are '$$top', not $(DERIV_TOP)"; exit 1; }
	@python3 scripts/lef_pins.py $(DERIV_VIEWS_DIR)/$(DERIV_TOP).lef > $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_pins.txt
	@tail -1 $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_pins.txt
	@ls $(DERIV_VIEWS_DIR)

# Checks of the 2.0 views
# The port slack of each SDC view on the view netlist and SPEF against the working
# constraints on the routed database, at every mode and corner, and each corner's
# timing model against flat timing of the view netlist, as for 1.0 to 1.4. Each
# check is then run once on a view with a fault put in, and must fail there.
check-derivative-views:
	@mkdir -p $(DERIV_VIEW_CHECK)
	@for file in $(DERIV_TOP).v $(foreach entry,$(VIEW_CORNERS),$(DERIV_TOP)_$(firstword $(subst :, ,$(entry))).lib \
		$(DERIV_TOP)_$(firstword $(subst :, ,$(entry))).spef); do \
		test -s $(DERIV_VIEWS_DIR)/$$file || { echo "derivative views: FAIL, $(DERIV_VIEWS_DIR)/$$file is missing, run make derivative-views"; exit 1; }; \
	done
	@tables=; for entry in $(VIEW_CORNERS); do \
		$(derivative_view_corner); \
		for mode in $(VIEW_MODES); do \
			for source in working:constraints/$(TOP)_$$mode.sdc view:$(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$${mode}_$$corner.sdc; do \
				table=$(DERIV_VIEW_CHECK)/slack_$${mode}_$${corner}_$${source%%:*}.tsv; \
				netlist=; spef=; test $${source%%:*} = view && netlist=$(DERIV_VIEWS_DIR)/$(DERIV_TOP).v spef=$(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.spef; \
				env $$session VIEW_MODE=$$mode VIEW_SDC=$${source#*:} SLACK_TABLE=$$table \
					VIEW_NETLIST=$$netlist VIEW_SPEF=$$spef VIEW_TOP=$(DERIV_TOP) \
					$(PNR_CMD) scripts/port_slack.tcl > $${table%.tsv}.log 2>&1 || { tail -20 $${table%.tsv}.log; exit 1; }; \
				tables="$$tables $$table"; \
			done; \
		done; \
	done; \
	python3 scripts/check_sdc_view.py $$tables
	@for entry in $(VIEW_CORNERS); do \
		$(derivative_view_corner); \
		table=$(DERIV_VIEW_CHECK)/model_figures_$$corner.tsv; \
		env $$session VIEW_SDC=$(DERIV_VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc FIGURE_TABLE=$$table \
			VIEW_NETLIST=$(DERIV_VIEWS_DIR)/$(DERIV_TOP).v VIEW_SPEF=$(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.spef VIEW_TOP=$(DERIV_TOP) \
			$(PNR_CMD) scripts/timing_model_figures.tcl > $${table%.tsv}.log 2>&1 || { tail -20 $${table%.tsv}.log; exit 1; }; \
		python3 scripts/check_timing_model.py $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.lib $$table \
			$(DERIV_VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc || exit 1; \
	done
	@entry=$(FAULT_CORNER); $(derivative_view_corner); \
	fault=$(DERIV_VIEW_CHECK)/fault_func_$$corner.sdc; \
	echo "derivative views: fault, one port delay changed in the func view at $$corner (tests/faults/sdc_view_delay.sed)"; \
	sed -f tests/faults/sdc_view_delay.sed $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_func_$$corner.sdc > $$fault; \
	diff $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_func_$$corner.sdc $$fault && { echo "derivative views: the fault changed nothing"; exit 1; }; \
	env $$session VIEW_MODE=func VIEW_SDC=$$fault SLACK_TABLE=$${fault%.sdc}.tsv \
		VIEW_NETLIST=$(DERIV_VIEWS_DIR)/$(DERIV_TOP).v VIEW_SPEF=$(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.spef VIEW_TOP=$(DERIV_TOP) \
		$(PNR_CMD) scripts/port_slack.tcl > $${fault%.sdc}.log 2>&1 || { tail -20 $${fault%.sdc}.log; exit 1; }; \
	if python3 scripts/check_sdc_view.py $(DERIV_VIEW_CHECK)/slack_func_$${corner}_working.tsv $${fault%.sdc}.tsv; then \
		echo "derivative views: FAIL, the SDC view check passed a changed port delay"; exit 1; fi; \
	echo "derivative views: the SDC view check failed on the fault, as it must"
	@entry=$(FAULT_CORNER); $(derivative_view_corner); \
	fault=$(DERIV_VIEW_CHECK)/fault_$$corner.lib; \
	echo "derivative views: fault, one arc edited in the timing model at $$corner (tests/faults/timing_model_arc.sed)"; \
	sed -f tests/faults/timing_model_arc.sed $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.lib > $$fault; \
	diff $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_$$corner.lib $$fault && { echo "derivative views: the fault changed nothing"; exit 1; }; \
	if python3 scripts/check_timing_model.py $$fault $(DERIV_VIEW_CHECK)/model_figures_$$corner.tsv \
		$(DERIV_VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc; then \
		echo "derivative views: FAIL, the timing model check passed an edited arc"; exit 1; fi; \
	echo "derivative views: the timing model check failed on the fault, as it must"
	@echo "derivative views: checks PASS"

# Committed views of release 2.0, with their pin table and what changed against 1.4
# The 2.0 outline is taller than that of 1.4, so pins that move are listed, not failed.
DERIV_VIEWS_RECORD := views/2.0
DERIV_VIEWS_BASE := views/1.4/$(TOP)

.PHONY: derivative-view-record

derivative-view-record:
	@test -s $(DERIV_VIEWS_DIR)/$(DERIV_TOP).lef || { echo "derivative view record: run make derivative-views first"; exit 1; }
	@mkdir -p $(DERIV_VIEWS_RECORD)
	@cp $(DERIV_VIEWS_DIR)/$(DERIV_TOP).lef $(addprefix $(DERIV_VIEWS_DIR)/$(DERIV_TOP)_,$(addsuffix .lib,$(POWER_VIEW_CORNERS))) \
		$(DERIV_VIEWS_RECORD)/
	@python3 scripts/lef_pins.py $(DERIV_VIEWS_RECORD)/$(DERIV_TOP).lef > $(DERIV_VIEWS_RECORD)/$(DERIV_TOP)_pins.txt
	@{ echo "# Written by make derivative-view-record with scripts/compare_pins.py and scripts/compare_arcs.py,"; \
		echo "# from $(dir $(DERIV_VIEWS_BASE)) and $(DERIV_VIEWS_RECORD). Do not edit."; \
		echo; echo "## Pins against $(DERIV_VIEWS_BASE).lef"; \
		$(TEST_PYTHON) scripts/compare_pins.py $(DERIV_VIEWS_BASE).lef $(DERIV_VIEWS_RECORD)/$(DERIV_TOP).lef; \
		for corner in $(POWER_VIEW_CORNERS); do \
			echo; echo "## Arcs at $$corner against $(dir $(DERIV_VIEWS_BASE))"; \
			python3 scripts/compare_arcs.py $(DERIV_VIEWS_BASE)_$$corner.lib $(DERIV_VIEWS_RECORD)/$(DERIV_TOP)_$$corner.lib || exit 1; \
		done; } > $(DERIV_VIEWS_RECORD)/$(DERIV_TOP)_changes.txt
	@grep -q "^compare pins: PASS\|^compare pins: FAILED" $(DERIV_VIEWS_RECORD)/$(DERIV_TOP)_changes.txt || \
		{ echo "derivative view record: the pin comparison gave no result"; exit 1; }
	@grep "^compare pins: PASS\|^compare pins: FAILED\|tables moved" $(DERIV_VIEWS_RECORD)/$(DERIV_TOP)_changes.txt

# Whole sign-off of release 2.0
DERIV_WHOLE_DIR ?= build/signoff/$(DERIV_TOP)
DERIV_CHECKS ?= check-derivative-crossing check-derivative-crossing-fault check-derivative-floorplan check-derivative-floorplan-fault \
	check-derivative-slices check-derivative-slices-fault check-derivative-scan check-derivative-scan-fault \
	check-derivative-x check-derivative-x-fault check-derivative-views check-derivative-spares check-derivative-spares-fault

.PHONY: derivative-signoff

# The views come first, so that the run compares the committed ones with them.
# The sign-off command stands on a line of its own, which make -n only prints;
# make runs every line that calls make, even under -n.
derivative-signoff: derivative-layout derivative-power-sources derivative-views
	@echo "derivative signoff: whole run, report in $(DERIV_WHOLE_DIR)"
	@mkdir -p $(dir $(DERIV_WHOLE_DIR)); signoff run $(DERIV_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(DERIV_WHOLE_DIR); echo $$? > $(DERIV_WHOLE_DIR).status
	@status=$$(cat $(DERIV_WHOLE_DIR).status 2> /dev/null); test "$$status" = 0 || status=1; \
	for check in $(DERIV_CHECKS); do \
		echo "derivative signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0

# SRAM read paths by class on the 1.4 and 2.0 layouts, each corner in a session of its own
DERIV_SLACK_DIR ?= $(DERIV_BUILD)/slack
DERIV_SLACK_REGISTERS ?= $(POWER_SLACK_REGISTERS) u_dma.data_low_q* u_dma.data_high_q*

.PHONY: derivative-sram-slack

derivative-sram-slack: $(POWER_ODB) $(POWER_SPEF) $(DERIV_LAYOUT)/$(DERIV_VIEW_LAYOUT).odb $(DERIV_SPEF)
	@mkdir -p $(DERIV_SLACK_DIR)
	@rm -f $(DERIV_SLACK_DIR)/sram_slack.tsv
	@for release in 1.4 2.0; do \
		if [ $$release = 1.4 ]; then results=$(POWER_LAYOUT); name=$(POWER_LAYOUT_NAME); env="$(POWER_CHECK_ENV)"; \
		else results=$(DERIV_LAYOUT); name=$(DERIV_VIEW_LAYOUT); env="$(DERIV_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS)"; fi; \
		for entry in $(SLACK_CORNERS); do \
			check=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
			table=$(DERIV_SLACK_DIR)/sram_slack_$${release}_$$check.tsv; \
			env $$env RESULTS_DIR=$$results VIEW_LAYOUT=$$name VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells \
				VIEW_SRAM_CORNER=$$sram VIEW_SDC=constraints/$(TOP)_func.sdc SLACK_CHECK=$$check SLACK_TABLE=$$table \
				SLACK_REGISTERS="$(DERIV_SLACK_REGISTERS)" $(PNR_CMD) scripts/register_slack.tcl > $${table%.tsv}.log 2>&1 || \
				{ tail -20 $${table%.tsv}.log; exit 1; }; \
			sed "s|^|$$release\t|" $$table >> $(DERIV_SLACK_DIR)/sram_slack.tsv; \
		done; \
	done
	@column -t -s "$$(printf '\t')" $(DERIV_SLACK_DIR)/sram_slack.tsv | cut -c1-160

# Power breakdown of the 2.0 sign-off run against that of 1.4
# The counting run is that of make power-analysis-1.4 on the 2.0 sources. The
# 1024x64 wrapper exists only in 2.0, so its counters are bound from a file of
# their own. The 1.4 figures of the comparison are taken again from their own
# inputs, and must equal power_1.4.txt but for its commit line.
DERIV_ANALYSIS := $(POWER_ANALYSIS_DIR)/power_2.0.txt
DERIV_COUNTS := $(POWER_ANALYSIS_DIR)/counts_2.0.txt
DERIV_COUNTERS := scripts/power_counters.sv scripts/power_counters_2k.sv
DERIV_WORKLOAD = $(shell python3 -c 'import json; print(next(entry for entry in json.load(open("$(DERIV_DESIGN)"))["bench"]["plusargs"] if "+test=workload" in entry))' 2> /dev/null)

.PHONY: derivative-power-analysis

derivative-power-analysis: $(DERIV_DESIGN)
	@grep -qs '"verdict"' $(DERIV_WHOLE_DIR)/report.json && grep -qsx "[01]" $(DERIV_WHOLE_DIR).status && \
		test ! $(DERIV_WHOLE_DIR)/report.json -nt $(DERIV_WHOLE_DIR).status || \
		{ echo "derivative power analysis: no finished sign-off run in $(DERIV_WHOLE_DIR), run make derivative-signoff first"; exit 1; }
	@for file in power/instances.tsv activity/activity.tcl activity/run.log; do \
		test -f $(DERIV_WHOLE_DIR)/$$file || { echo "derivative power analysis: missing $(DERIV_WHOLE_DIR)/$$file"; exit 1; }; \
	done
	@test -f $(DERIV_DEF) || { echo "derivative power analysis: missing $(DERIV_DEF)"; exit 1; }
	@test -n "$(DERIV_WORKLOAD)" || { echo "derivative power analysis: $(DERIV_DESIGN) names no workload run"; exit 1; }
	@echo "derivative power analysis: sign-off run $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
		$(DERIV_WHOLE_DIR)/report.json), status $$(cat $(DERIV_WHOLE_DIR).status)"

	@# Make the 1.4 breakdown only where it is missing
	@test -f $(POWER_ANALYSIS_14) && test -f $(POWER_COUNTS_14) || $(MAKE) --no-print-directory power-analysis-1.4

	@# Count the accesses of 2.0 in the window of its sign-off run
	@mkdir -p $(POWER_ANALYSIS_DIR)
	@from=$$(sed -n 's/^FIGURE program_start_ns //p' $(DERIV_WHOLE_DIR)/activity/run.log); \
	to=$$(sed -n 's/^FIGURE program_end_ns //p' $(DERIV_WHOLE_DIR)/activity/run.log); \
	test -n "$$from" && test -n "$$to" || { echo "derivative power analysis: no FIGURE window in $(DERIV_WHOLE_DIR)/activity/run.log"; exit 1; }; \
	echo "derivative power analysis: counting simulation of 2.0, window $$from to $$to ns, log in $(POWER_ANALYSIS_DIR)/counts_2.0.log"; \
	$(SIM_CMD) --top $(BENCH_TOP) -I $(DERIV_SOURCE)/tb $(DERIV_RTL_FILES) $(DERIV_SOURCE)/tb/dsp_core_tb.sv \
		$(DERIV_COUNTERS) $(DERIV_WORKLOAD) +period_ns=$(CORE_PERIOD) +power_from_ns=$$from +power_to_ns=$$to \
		> $(POWER_ANALYSIS_DIR)/counts_2.0.log 2>&1 || { tail -20 $(POWER_ANALYSIS_DIR)/counts_2.0.log; exit 1; }; \
	grep -v "^POWER " $(POWER_ANALYSIS_DIR)/counts_2.0.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "derivative power analysis: the workload run did not pass"; exit 1; }; \
	grep -qx "FIGURE program_start_ns $$from" $(POWER_ANALYSIS_DIR)/counts_2.0.log && grep -qx "FIGURE program_end_ns $$to" $(POWER_ANALYSIS_DIR)/counts_2.0.log || \
		{ echo "derivative power analysis: the counting run's window differs from the sign-off run's"; exit 1; }; \
	{ echo "window_ns $$from $$to"; sed -n 's/^POWER //p' $(POWER_ANALYSIS_DIR)/counts_2.0.log; } > $(DERIV_COUNTS)
	@test "$$(grep -c '\.u_core\.u_fetch\.u_imem_bank[01]\.u_power_count reads ' $(DERIV_COUNTS))" = 2 || \
		{ echo "derivative power analysis: $(DERIV_COUNTS) lacks the counts of the two 1024x64 banks"; exit 1; }

	@# Break 2.0 down and compare it with 1.4
	@$(TEST_PYTHON) scripts/power_breakdown.py --signoff $(DERIV_WHOLE_DIR) --def $(DERIV_DEF) \
		--counts $(DERIV_COUNTS) --output $(DERIV_ANALYSIS) --commit $$(git rev-parse HEAD) --label 2.0 \
		--reference-signoff $(POWER_WHOLE_DIR) --reference-def $(POWER_DEF) --reference-counts $(POWER_COUNTS_14) \
		--reference-report $(POWER_ANALYSIS_14) --reference-label 1.4 || \
		{ rm -f $(DERIV_ANALYSIS); exit 1; }
	@head -n 20 $(DERIV_ANALYSIS)
	@sed -n '/^Against 1.4$$/,$$p' $(DERIV_ANALYSIS)
