# Release 1.5: the 1.4 function at 125 MHz, its views and its sign-off

# Supply feed points
# The grid of 1.5 is that of 1.4, so the feed points must equal the committed ones.
SPEED_SOURCES_BUILT := $(SPEED_BUILD)/power_sources.toml

.PHONY: speed-power-sources

speed-power-sources: $(SPEED_ODB)
	@mkdir -p $(dir $(SPEED_SOURCES_BUILT))
	@$(TEST_PYTHON) scripts/power_sources.py $(SPEED_DEF) $(SPEED_SOURCES_BUILT)
	@diff signoff/power_sources.toml $(SPEED_SOURCES_BUILT) > /dev/null || \
		{ echo "speed power sources: FAIL, the feed points of $(SPEED_DEF) differ from signoff/power_sources.toml"; exit 1; }
	@echo "speed power sources: equal to signoff/power_sources.toml"

# Views of release 1.5
# Made like those of 1.4, from the 1.5 layout and the 125 MHz constraints into
# their own folder, with a timing model of the shift mode at each corner besides
# that of the functional mode. The inner make takes the GDS and the extraction
# as they are (-o).
SPEED_GDS := $(SPEED_LAYOUT)/$(SPEED_LAYOUT_NAME).gds
SPEED_SPEF := $(call speed_extraction,$(SPEED_LAYOUT_NAME))
SPEED_VIEWS_DIR ?= $(SPEED_BUILD)/views
SPEED_VIEW_ARGS = LAYOUT_DIR=$(SPEED_LAYOUT) VIEW_LAYOUT=$(SPEED_LAYOUT_NAME) VIEWS_DIR=$(SPEED_VIEWS_DIR) \
	VIEW_SDC_DIR=$(patsubst %/,%,$(dir $(SPEED_SDC))) MODEL_EXTRA_MODES=shift
SPEED_VIEW_HEADER := release 1.5, written by make speed-views from the 1.5 layout. Do not edit.
SPEED_VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SPEED_VIEW_MODELS := $(addprefix $(TOP)_,$(addsuffix .lib,$(SPEED_VIEW_CORNERS) $(addprefix shift_,$(SPEED_VIEW_CORNERS))))

.PHONY: speed-views check-speed-views check-speed-pins

speed-views: $(SPEED_GDS) $(SPEED_SPEF)
	@rm -rf $(SPEED_VIEWS_DIR)
	@$(MAKE) --no-print-directory views $(SPEED_VIEW_ARGS) $(addprefix -o ,$(SPEED_GDS) $(SPEED_SPEF))

	@# Require the four models, each with a library of its own name
	@for model in $(SPEED_VIEW_MODELS); do \
		test "$$(grep -c "^library ($${model%.lib})" $(SPEED_VIEWS_DIR)/$$model)" = 1 || \
			{ echo "speed views: $(SPEED_VIEWS_DIR)/$$model does not hold one library $${model%.lib}"; exit 1; }; \
	done

	@# Put in the release header
	@head -1 $(SPEED_VIEWS_DIR)/$(TOP).lef | grep -qxF '# LEF abstract of $(TOP), $(ECO_VIEW_HEADER_1_0)' || \
		{ echo "speed views: unexpected first line in $(SPEED_VIEWS_DIR)/$(TOP).lef"; exit 1; }
	@sed -i '1c # LEF abstract of $(TOP) $(SPEED_VIEW_HEADER)' $(SPEED_VIEWS_DIR)/$(TOP).lef
	@for lib in $(SPEED_VIEWS_DIR)/$(TOP)_*.lib; do \
		head -1 $$lib | grep -qxF '/* Timing model of $(TOP), $(ECO_VIEW_HEADER_1_0) */' || \
			{ echo "speed views: unexpected first line in $$lib"; exit 1; }; \
		sed -i '1c /* Timing model of $(TOP) $(SPEED_VIEW_HEADER) */' $$lib; \
	done
	@echo "speed views: release 1.5 headers in $(SPEED_VIEWS_DIR)"

check-speed-views:
	@$(MAKE) --no-print-directory check-views $(SPEED_VIEW_ARGS)

# Pins of release 1.5 against the committed abstract of 1.4
# A pin that moves or changes layer fails. The check is then run once on an
# abstract with one pin moved, and must fail there.
SPEED_PINS_REFERENCE ?= views/1.4/$(TOP).lef

check-speed-pins:
	@$(TEST_PYTHON) scripts/compare_pins.py $(SPEED_PINS_REFERENCE) $(SPEED_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(SPEED_VIEWS_DIR)_check
	@fault=$(SPEED_VIEWS_DIR)_check/fault_pin.lef; \
	echo "speed pins: fault, the first pin shape moved up by 1 um"; \
	awk '/^ *PIN / { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
		$(SPEED_VIEWS_DIR)/$(TOP).lef > $$fault; \
	diff $(SPEED_VIEWS_DIR)/$(TOP).lef $$fault > /dev/null && { echo "speed pins: the fault changed nothing"; exit 1; }; \
	if $(TEST_PYTHON) scripts/compare_pins.py $(SPEED_PINS_REFERENCE) $$fault > $${fault%.lef}.log; then \
		echo "speed pins: FAIL, the pin comparison passed a moved pin"; exit 1; fi; \
	grep "FAIL" $${fault%.lef}.log; \
	echo "speed pins: the pin comparison failed on the fault, as it must"

# Outline and pins that 1.5 takes from 1.4
# The 1.5 floorplan and pin stages read flow/power_frame.def, which holds the
# outline and pins of 1.3. The routed 1.4 layout kept them, so the file must
# equal the outline and pins of that layout. The check is then run once on a
# copy of the 1.4 part with one pin moved, and must fail there.
SPEED_FRAME_REFERENCE ?= $(POWER_LAYOUT)/eco_third.def
SPEED_FRAME_DIR ?= $(SPEED_BUILD)/frame

.PHONY: check-speed-frame

# Write the header, outline and pins of a DEF, without its comments
define speed_frame_part
{ grep "^VERSION \|^DIVIDERCHAR \|^BUSBITCHARS \|^DESIGN \|^UNITS \|^DIEAREA " $(1); sed -n '/^PINS /,/^END PINS/p' $(1); } > $(2)
endef

check-speed-frame:
	@test -f $(SPEED_FRAME_REFERENCE) || { echo "speed frame: FAIL, no routed 1.4 layout $(SPEED_FRAME_REFERENCE), run make power-layout"; exit 1; }
	@mkdir -p $(SPEED_FRAME_DIR)
	@$(call speed_frame_part,$(SPEED_OUTLINE),$(SPEED_FRAME_DIR)/frame.txt)
	@$(call speed_frame_part,$(SPEED_FRAME_REFERENCE),$(SPEED_FRAME_DIR)/reference.txt)
	@for part in frame reference; do \
		grep -q "^DIEAREA " $(SPEED_FRAME_DIR)/$$part.txt && grep -q "^END PINS" $(SPEED_FRAME_DIR)/$$part.txt || \
			{ echo "speed frame: FAIL, no outline or pins in the $$part ($(SPEED_FRAME_DIR)/$$part.txt)"; exit 1; }; \
	done
	@echo "speed frame: $$(grep -c '^ *- ' $(SPEED_FRAME_DIR)/reference.txt) pins and the outline of $(SPEED_FRAME_REFERENCE)"
	@diff $(SPEED_FRAME_DIR)/reference.txt $(SPEED_FRAME_DIR)/frame.txt > $(SPEED_FRAME_DIR)/frame.diff || \
		{ head -20 $(SPEED_FRAME_DIR)/frame.diff; \
		echo "speed frame: FAIL, $(SPEED_OUTLINE) differs from the outline and pins of $(SPEED_FRAME_REFERENCE)"; exit 1; }
	@echo "speed frame: $(SPEED_OUTLINE) equals the outline and pins of $(SPEED_FRAME_REFERENCE)"

	@# Move the first placed pin up by 1 um and require the comparison to fail
	@fault=$(SPEED_FRAME_DIR)/fault_pin.txt; \
	echo "speed frame: fault, the first placed pin of the 1.4 part moved up by 1 um"; \
	awk '{ line = $$0 } !moved && $$1 == "+" && $$2 == "PLACED" { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " $$4 " " ($$5 + 1000) " )", line); moved = 1 } { print line }' \
		$(SPEED_FRAME_DIR)/reference.txt > $$fault; \
	diff $(SPEED_FRAME_DIR)/reference.txt $$fault; \
	test $$? -eq 1 || { echo "speed frame: the fault changed nothing"; exit 1; }; \
	if diff -q $$fault $(SPEED_FRAME_DIR)/frame.txt > /dev/null; then \
		echo "speed frame: FAIL, the comparison passed a moved pin"; exit 1; fi; \
	echo "speed frame: the comparison failed on the fault, as it must"

# Whole sign-off of release 1.5
# The frame check reads the routed 1.4 layout, so this part runs after the 1.4 sign-off.
SPEED_WHOLE_DIR ?= build/signoff/$(TOP)_125
SPEED_CHECKS ?= check-speed-frame check-speed-crossing check-speed-crossing-125 check-speed-store-grant check-speed-store-grant-fault \
	check-speed-floorplan check-speed-floorplan-fault \
	check-speed-slices check-speed-scan check-speed-x check-speed-views check-speed-pins check-speed-spares check-speed-spares-fault \
	speed-standin

.PHONY: speed-signoff

# The views come first, so that the run compares the committed ones with them.
# The sign-off command stands on a line of its own, which make -n only prints;
# make runs every line that calls make, even under -n.
speed-signoff: speed-layout speed-power-sources speed-views
	@echo "speed signoff: whole run, report in $(SPEED_WHOLE_DIR)"
	@mkdir -p $(dir $(SPEED_WHOLE_DIR)); signoff run $(SPEED_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SPEED_WHOLE_DIR); echo $$? > $(SPEED_WHOLE_DIR).status
	@status=$$(cat $(SPEED_WHOLE_DIR).status 2> /dev/null); test "$$status" = 0 || status=1; \
	for check in $(SPEED_CHECKS); do \
		echo "speed signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0

# Power breakdown of the 1.5 sign-off run
# It reads the power folder of the whole 1.5 run and counts the SRAM accesses in
# the 1.5 workload run, as make power-analysis-1.4 does for 1.4. The workload entry
# of the 1.5 description already sets the bench period, so the counting run adds
# no CORE_PERIOD, which is the 8.70 ns of the 1.x description.
SPEED_ANALYSIS := $(POWER_ANALYSIS_DIR)/power_1.5.txt
SPEED_COUNTS := $(POWER_ANALYSIS_DIR)/counts_1.5.txt
SPEED_WORKLOAD = $(shell python3 -c 'import json; print(next(entry for entry in json.load(open("$(SPEED_DESIGN)"))["bench"]["plusargs"] if "+test=workload" in entry))' 2> /dev/null)

.PHONY: speed-analysis-1.5

speed-analysis-1.5: $(SPEED_DESIGN)
	@grep -qs '"verdict"' $(SPEED_WHOLE_DIR)/report.json && grep -qsx "[01]" $(SPEED_WHOLE_DIR).status && \
		test ! $(SPEED_WHOLE_DIR)/report.json -nt $(SPEED_WHOLE_DIR).status || \
		{ echo "speed analysis: no finished sign-off run in $(SPEED_WHOLE_DIR), run make speed-signoff first"; exit 1; }
	@for file in power/instances.tsv activity/run.log; do \
		test -f $(SPEED_WHOLE_DIR)/$$file || { echo "speed analysis: missing $(SPEED_WHOLE_DIR)/$$file"; exit 1; }; \
	done
	@test -f $(SPEED_DEF) || { echo "speed analysis: missing $(SPEED_DEF)"; exit 1; }
	@test -n "$(SPEED_WORKLOAD)" || { echo "speed analysis: $(SPEED_DESIGN) names no workload run"; exit 1; }
	@case " $(SPEED_WORKLOAD) " in *" +period_ns=$(SPEED_PERIOD) "*) ;; \
		*) echo "speed analysis: the workload run of $(SPEED_DESIGN) does not set +period_ns=$(SPEED_PERIOD)"; exit 1 ;; esac

	@# Count the accesses of 1.5 in the window of its sign-off run
	@mkdir -p $(POWER_ANALYSIS_DIR)
	@from=$$(sed -n 's/^FIGURE program_start_ns //p' $(SPEED_WHOLE_DIR)/activity/run.log); \
	to=$$(sed -n 's/^FIGURE program_end_ns //p' $(SPEED_WHOLE_DIR)/activity/run.log); \
	test -n "$$from" && test -n "$$to" || { echo "speed analysis: no FIGURE window in $(SPEED_WHOLE_DIR)/activity/run.log"; exit 1; }; \
	echo "speed analysis: counting simulation of 1.5 at $(SPEED_PERIOD) ns, window $$from to $$to ns, log in $(POWER_ANALYSIS_DIR)/counts_1.5.log"; \
	$(SIM_CMD) --top $(BENCH_TOP) -I $(SPEED_SOURCE)/tb $(SPEED_RTL_FILES) $(SPEED_SOURCE)/tb/dsp_core_tb.sv \
		scripts/power_counters.sv $(SPEED_WORKLOAD) +power_from_ns=$$from +power_to_ns=$$to \
		> $(POWER_ANALYSIS_DIR)/counts_1.5.log 2>&1 || { tail -20 $(POWER_ANALYSIS_DIR)/counts_1.5.log; exit 1; }; \
	grep -v "^POWER " $(POWER_ANALYSIS_DIR)/counts_1.5.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "speed analysis: the workload run did not pass"; exit 1; }; \
	grep -qx "FIGURE program_start_ns $$from" $(POWER_ANALYSIS_DIR)/counts_1.5.log && grep -qx "FIGURE program_end_ns $$to" $(POWER_ANALYSIS_DIR)/counts_1.5.log || \
		{ echo "speed analysis: the counting run's window differs from the sign-off run's"; exit 1; }; \
	{ echo "window_ns $$from $$to"; sed -n 's/^POWER //p' $(POWER_ANALYSIS_DIR)/counts_1.5.log; } > $(SPEED_COUNTS)

	@# Break the power of 1.5 down
	@$(TEST_PYTHON) scripts/power_breakdown.py --signoff $(SPEED_WHOLE_DIR) --def $(SPEED_DEF) \
		--counts $(SPEED_COUNTS) --output $(SPEED_ANALYSIS) --commit $$(git rev-parse HEAD) --label 1.5 || \
		{ rm -f $(SPEED_ANALYSIS); exit 1; }
	@head -n 20 $(SPEED_ANALYSIS)

# Committed views of release 1.5, with their pin table and what changed against 1.4
# The shift models are new in 1.5 and have nothing in views/1.4 to compare with.
SPEED_VIEWS_RECORD ?= views/1.5
SPEED_VIEWS_BASE ?= views/1.4/$(TOP)

.PHONY: speed-view-record

speed-view-record:
	@for file in $(TOP).lef $(SPEED_VIEW_MODELS); do \
		test -s $(SPEED_VIEWS_DIR)/$$file || { echo "speed view record: no $(SPEED_VIEWS_DIR)/$$file, run make speed-views first"; exit 1; }; \
	done
	@mkdir -p $(SPEED_VIEWS_RECORD)
	@cp $(SPEED_VIEWS_DIR)/$(TOP).lef $(addprefix $(SPEED_VIEWS_DIR)/,$(SPEED_VIEW_MODELS)) $(SPEED_VIEWS_RECORD)/
	@python3 scripts/lef_pins.py $(SPEED_VIEWS_RECORD)/$(TOP).lef > $(SPEED_VIEWS_RECORD)/$(TOP)_pins.txt
	@status=0; \
	{ echo "# Written by make speed-view-record with scripts/compare_pins.py and scripts/compare_arcs.py,"; \
		echo "# from $(dir $(SPEED_VIEWS_BASE)) and $(SPEED_VIEWS_RECORD). Do not edit."; \
		echo; echo "## Pins against $(SPEED_PINS_REFERENCE)"; \
		$(TEST_PYTHON) scripts/compare_pins.py $(SPEED_PINS_REFERENCE) $(SPEED_VIEWS_RECORD)/$(TOP).lef || status=1; \
		for corner in $(SPEED_VIEW_CORNERS); do \
			echo; echo "## Arcs of the func model at $$corner against $(dir $(SPEED_VIEWS_BASE))"; \
			python3 scripts/compare_arcs.py $(SPEED_VIEWS_BASE)_$$corner.lib $(SPEED_VIEWS_RECORD)/$(TOP)_$$corner.lib || status=1; \
		done; \
		echo; echo "## Models of the shift mode, new in 1.5"; \
		for corner in $(SPEED_VIEW_CORNERS); do echo "$(TOP)_shift_$$corner.lib"; done; } > $(SPEED_VIEWS_RECORD)/$(TOP)_changes.txt; \
	grep "FAIL\|PASS\|tables moved" $(SPEED_VIEWS_RECORD)/$(TOP)_changes.txt; \
	test $$status -eq 0 || { echo "speed view record: FAIL, a comparison in $(SPEED_VIEWS_RECORD)/$(TOP)_changes.txt failed"; exit 1; }
