# Layout stages from floorplan to placement

PNR_THREADS ?= 8
LAYOUT_DIR := build/dsp_core
LAYOUT_NETLIST := $(LAYOUT_DIR)/synth/dsp_core.v
LAYOUT_SDC := constraints/dsp_core_func.sdc
LAYOUT_SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	RESULTS_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) PNR_THREADS=$(PNR_THREADS)
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl

# Inputs of each stage, the previous stage's database among them
floorplan_INPUTS := $(LAYOUT_NETLIST) flow/scan_swap.tcl flow/macro_plan.tcl
macros_INPUTS := $(LAYOUT_DIR)/floorplan.odb flow/macro_plan.tcl
pins_INPUTS := $(LAYOUT_DIR)/macros.odb flow/macro_plan.tcl
power_grid_INPUTS := $(LAYOUT_DIR)/pins.odb
slices_INPUTS := $(LAYOUT_DIR)/power_grid.odb flow/macro_plan.tcl
scan_stitch_INPUTS := $(LAYOUT_DIR)/slices.odb
global_place_INPUTS := $(LAYOUT_DIR)/scan_stitch.odb flow/timing.tcl $(LAYOUT_SDC_FILES)
detail_place_INPUTS := $(LAYOUT_DIR)/global_place.odb flow/timing.tcl $(LAYOUT_SDC_FILES)
LAYOUT_STAGES := floorplan macros pins power_grid slices scan_stitch global_place detail_place

# Content stamps of the layout
# A stamp lists the hash of each input and is rewritten only when one changes.
# A SPEF is hashed without its *DATE line, which every extraction rewrites.
hash_files = for file in $(1); do \
		test -f $$file || { echo "stamp: $$file is missing" >&2; exit 1; }; \
		case $$file in \
		*.spef) echo "$$(sed '/^\*DATE /d' $$file | sha256sum | cut -c1-64)  $$file" ;; \
		*) sha256sum $$file ;; \
		esac; \
	done

# Stamp files and an optional line of text, such as a tool version
define content_stamp
	@mkdir -p $(@D)
	@( $(call hash_files,$(1)); $(if $(2),echo '$(2)';) ) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Rerun a stage only when the content of its inputs changes
define layout_stage
$(LAYOUT_DIR)/stamps/$(1).sha: layout_inputs $$($(1)_INPUTS) flow/$(1).tcl $(LAYOUT_COMMON)
	$$(call content_stamp,$$(filter-out layout_inputs,$$^))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/stamps/$(1).sha
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(PNR_CMD) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(1).log; exit 1)
	@grep -h "^$(1):\|^scan \|^slices:\|^macros:\|^floorplan:\|^worst slack\|^tns\|^Design area" $(LAYOUT_DIR)/$(1).log || true
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

.PHONY: layout_inputs floorplan place check-floorplan check-slices layout-picture
layout_inputs:

floorplan: $(LAYOUT_DIR)/power_grid.odb
place: $(LAYOUT_DIR)/detail_place.odb

# Project checks on the placed design
check-floorplan: $(LAYOUT_DIR)/detail_place.odb
	$(LAYOUT_ENV) FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def CHECKED_DEF=$(LAYOUT_DIR)/detail_place.def \
		$(PNR_CMD) scripts/check_floorplan.tcl

check-slices: $(LAYOUT_DIR)/detail_place.odb
	python3 scripts/check_slices.py $(LAYOUT_DIR)/slices.tsv $(LAYOUT_DIR)/detail_place.def
	python3 scripts/check_slices.py $(LAYOUT_DIR)/audio_capture.tsv $(LAYOUT_DIR)/detail_place.def

layout-picture: $(LAYOUT_DIR)/detail_place.odb
	$(LAYOUT_ENV) $(PYTHON_EXE) scripts/layout_picture.py $(LAYOUT_DIR)/detail_place.def $(LAYOUT_DIR)/detail_place.png

# Layout stages from clock tree to the final views
ROUTE_COMMON := flow/corners.tcl flow/corner_wires.tcl flow/timing.tcl $(LAYOUT_SDC_FILES)
clock_tree_INPUTS := $(LAYOUT_DIR)/detail_place.odb $(ROUTE_COMMON)
post_tree_INPUTS := $(LAYOUT_DIR)/clock_tree.odb $(ROUTE_COMMON)
global_route_INPUTS := $(LAYOUT_DIR)/post_tree.odb $(ROUTE_COMMON)
detail_route_INPUTS := $(LAYOUT_DIR)/global_route.odb $(ROUTE_COMMON)
final_INPUTS := $(LAYOUT_DIR)/detail_route.odb $(ROUTE_COMMON)
ROUTE_STAGES := clock_tree post_tree global_route detail_route final
$(foreach stage,$(ROUTE_STAGES),$(eval $(call layout_stage,$(stage))))

# ECO on the routed database, timed on the sign-off extraction of the layout before it
# Three rounds: each repairs the wires and buffers of the one before.
extraction = $(LAYOUT_DIR)/extraction_$(1)/parasitics/slow_1p08V_125C.spef $(LAYOUT_DIR)/extraction_$(1)/parasitics/fast_1p32V_m40C.spef
eco_INPUTS := $(LAYOUT_DIR)/final.odb $(call extraction,final) $(ROUTE_COMMON)
eco_second_INPUTS := $(LAYOUT_DIR)/eco.odb $(call extraction,eco) flow/eco.tcl $(ROUTE_COMMON)
eco_third_INPUTS := $(LAYOUT_DIR)/eco_second.odb $(call extraction,eco_second) flow/eco.tcl $(ROUTE_COMMON)
$(eval $(call layout_stage,eco))
$(eval $(call layout_stage,eco_second))
$(eval $(call layout_stage,eco_third))

# Extract again only when the DEF, the merge or the configuration changes
# The GDS holds the date of its merge, so the merge's stamp stands in for it.
SIGNOFF_VERSION = $(shell signoff --version 2>&1 | head -1)
EXTRACTION_COMMON := signoff/$(TOP)_common.toml signoff/$(TOP).limits.toml signoff/power_sources.toml $(LAYOUT_SDC_FILES)
EXTRACTION_INPUTS := signoff/$(TOP).toml design.json $(EXTRACTION_COMMON)
.PRECIOUS: $(LAYOUT_DIR)/stamps/gds_%.sha $(LAYOUT_DIR)/stamps/extraction_%.sha

# Name the stamps of the extracted layouts, or make takes them for intermediate
# files and extracts a second time for the fast-corner SPEF.
$(foreach layout,final eco eco_second eco_third,$(LAYOUT_DIR)/stamps/extraction_$(layout).sha):

$(LAYOUT_DIR)/stamps/extraction_%.sha: $(LAYOUT_DIR)/%.gds FORCE
	$(call content_stamp,$(LAYOUT_DIR)/$*.def $(LAYOUT_DIR)/stamps/gds_$*.sha $(EXTRACTION_INPUTS),$(SIGNOFF_VERSION))

$(LAYOUT_DIR)/extraction_%/parasitics/slow_1p08V_125C.spef $(LAYOUT_DIR)/extraction_%/parasitics/fast_1p32V_m40C.spef &: $(LAYOUT_DIR)/stamps/extraction_%.sha
	@echo "layout: sign-off extraction of $*"
	@signoff run signoff/$(TOP).toml -D layout=$* --only parasitics --out $(LAYOUT_DIR)/extraction_$* > $(LAYOUT_DIR)/extraction_$*.log 2>&1; \
		tail -3 $(LAYOUT_DIR)/extraction_$*.log
	@test -s $(LAYOUT_DIR)/extraction_$*/parasitics/slow_1p08V_125C.spef

.PHONY: clock route gds eco clock-report final-picture
clock: $(LAYOUT_DIR)/post_tree.odb
route: $(LAYOUT_DIR)/final.odb
eco: $(LAYOUT_DIR)/eco_third.odb
gds: $(LAYOUT_DIR)/eco_third.gds

# Merge a routed DEF with the cell and SRAM layouts
$(LAYOUT_DIR)/stamps/gds_%.sha: $(LAYOUT_DIR)/%.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/$*.def scripts/merge_gds.py)

$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/stamps/gds_%.sha
	@echo "layout: $(@F)"
	@$(LAYOUT_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(LAYOUT_DIR)/$*.def $@ > $(LAYOUT_DIR)/merge_gds_$*.log 2>&1 || \
		(tail -20 $(LAYOUT_DIR)/merge_gds_$*.log; exit 1)
	@tail -3 $(LAYOUT_DIR)/merge_gds_$*.log

# Clock skew, insertion delay and SRAM clock arrivals of the routed design
clock-report: $(LAYOUT_DIR)/final.odb
	$(LAYOUT_ENV) CHECKED_DB=$(LAYOUT_DIR)/final.odb $(PNR_CMD) scripts/clock_report.tcl

final-picture: $(LAYOUT_DIR)/final.odb
	$(LAYOUT_ENV) $(PYTHON_EXE) scripts/layout_picture.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.png

# Hand-off views: GDS, LEF abstract, netlist, Liberty and SPEF at the slow and fast corners, SDC
# Each corner entry names the corner, then the cell and SRAM Liberty corners.
VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEW_LAYOUT := eco_third
VIEW_MODES := func shift
VIEW_SDC_DIR := constraints
MODEL_MODE := func
# Further modes with a timing model of their own (dsp_core_<mode>_<corner>.lib), none by default
MODEL_EXTRA_MODES :=
VIEW_CORNERS := slow_1p08V_125C:slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m40C:fast_1p32V_m55C
VIEW_WORK := $(VIEWS_DIR)_work

# Shell lines that take a corner entry apart and set a timing session's environment
define view_corner
corner=$${entry%%:*}; rest=$${entry#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
session="$(LAYOUT_ENV) VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells VIEW_SRAM_CORNER=$$sram"
endef

.PHONY: views check-views
views: $(LAYOUT_DIR)/$(VIEW_LAYOUT).gds $(call extraction,$(VIEW_LAYOUT))
	@mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	@rm -f $(VIEWS_DIR)/*.sdc
	@for entry in $(VIEW_CORNERS); do \
		$(view_corner); \
		for mode in $(VIEW_MODES); do \
			echo "views: $$mode constraints at $$corner"; \
			env $$session VIEW_MODE=$$mode VIEW_SDC=$(VIEW_SDC_DIR)/$(TOP)_$$mode.sdc \
				VIEW_OUTPUT=$(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.sdc VIEW_MODEL_SDC=$(VIEW_WORK)/model_$${mode}_$$corner.sdc \
				$(PNR_CMD) scripts/sdc_view.tcl > $(VIEW_WORK)/sdc_$${mode}_$$corner.log 2>&1 || \
				{ tail -20 $(VIEW_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
			grep "^sdc view: .* counts from" $(VIEW_WORK)/sdc_$${mode}_$$corner.log; \
		done; \
		echo "views: $$corner"; \
		env $$session VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc \
			$(PNR_CMD) flow/views.tcl > $(VIEW_WORK)/$$corner.log 2>&1 || { tail -20 $(VIEW_WORK)/$$corner.log; exit 1; }; \
		for mode in $(MODEL_EXTRA_MODES); do \
			echo "views: $$mode model at $$corner"; \
			env $$session VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_WORK)/model_$${mode}_$$corner.sdc VIEW_MODEL_MODE=$$mode \
				$(PNR_CMD) flow/views.tcl > $(VIEW_WORK)/$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEW_WORK)/$${mode}_$$corner.log; exit 1; }; \
		done; \
		cp $(LAYOUT_DIR)/extraction_$(VIEW_LAYOUT)/parasitics/$$corner.spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; \
	done
	@cp $(LAYOUT_DIR)/$(VIEW_LAYOUT).gds $(VIEWS_DIR)/$(TOP).gds
	@# Replace the writer's own first line with the project's header, so the committed copies name make views
	@sed -i -e '1i # LEF abstract of $(TOP), written by make views from the routed layout. Do not edit.' -e '1{/^# generated-by:/d}' $(VIEWS_DIR)/$(TOP).lef
	@for lib in $(VIEWS_DIR)/$(TOP)_*.lib; do \
		sed -i -e '1i /* Timing model of $(TOP), written by make views from the routed layout. Do not edit. */' -e '1{/^\/\* generated-by:/d}' $$lib; \
	done
	@python3 scripts/lef_pins.py $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/$(TOP)_pins.txt
	@tail -1 $(VIEWS_DIR)/$(TOP)_pins.txt
	@ls $(VIEWS_DIR)

# Checks of the views: port slack of each SDC view on the routed netlist against the working
# constraints on the routed database, at every mode and corner, and each corner's timing model
# against flat timing of the routed netlist, the models of MODEL_EXTRA_MODES with their own
# mode's constraints. Each check is then run once on a view with a fault put in, and must fail there.
VIEW_CHECK := $(VIEWS_DIR)_check
FAULT_CORNER := slow_1p08V_125C:slow_1p08V_125C:slow_1p08V_125C

check-views:
	@mkdir -p $(VIEW_CHECK)
	@tables=; for entry in $(VIEW_CORNERS); do \
		$(view_corner); \
		for mode in $(VIEW_MODES); do \
			for source in working:$(VIEW_SDC_DIR)/$(TOP)_$$mode.sdc view:$(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.sdc; do \
				table=$(VIEW_CHECK)/slack_$${mode}_$${corner}_$${source%%:*}.tsv; \
				netlist=; spef=; test $${source%%:*} = view && netlist=$(VIEWS_DIR)/$(TOP).v spef=$(VIEWS_DIR)/$(TOP)_$$corner.spef; \
				env $$session VIEW_MODE=$$mode VIEW_SDC=$${source#*:} SLACK_TABLE=$$table \
					VIEW_NETLIST=$$netlist VIEW_SPEF=$$spef VIEW_TOP=$(TOP) \
					$(PNR_CMD) scripts/port_slack.tcl > $${table%.tsv}.log 2>&1 || { tail -20 $${table%.tsv}.log; exit 1; }; \
				tables="$$tables $$table"; \
			done; \
		done; \
	done; \
	python3 scripts/check_sdc_view.py $$tables
	@for entry in $(VIEW_CORNERS); do \
		$(view_corner); \
		table=$(VIEW_CHECK)/model_figures_$$corner.tsv; \
		env $$session VIEW_SDC=$(VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc FIGURE_TABLE=$$table \
			VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef VIEW_TOP=$(TOP) \
			$(PNR_CMD) scripts/timing_model_figures.tcl > $${table%.tsv}.log 2>&1 || { tail -20 $${table%.tsv}.log; exit 1; }; \
		python3 scripts/check_timing_model.py $(VIEWS_DIR)/$(TOP)_$$corner.lib $$table \
			$(VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc || exit 1; \
		for mode in $(MODEL_EXTRA_MODES); do \
			table=$(VIEW_CHECK)/model_figures_$${mode}_$$corner.tsv; \
			env $$session VIEW_SDC=$(VIEW_WORK)/model_$${mode}_$$corner.sdc FIGURE_TABLE=$$table \
				VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef VIEW_TOP=$(TOP) \
				$(PNR_CMD) scripts/timing_model_figures.tcl > $${table%.tsv}.log 2>&1 || { tail -20 $${table%.tsv}.log; exit 1; }; \
			python3 scripts/check_timing_model.py $(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib $$table \
				$(VIEW_WORK)/model_$${mode}_$$corner.sdc || exit 1; \
		done; \
	done
	@entry=$(FAULT_CORNER); $(view_corner); \
	fault=$(VIEW_CHECK)/fault_func_$$corner.sdc; \
	echo "views: fault, one port delay changed in the func view at $$corner (tests/faults/sdc_view_delay.sed)"; \
	sed -f tests/faults/sdc_view_delay.sed $(VIEWS_DIR)/$(TOP)_func_$$corner.sdc > $$fault; \
	diff $(VIEWS_DIR)/$(TOP)_func_$$corner.sdc $$fault && { echo "views: the fault changed nothing"; exit 1; }; \
	env $$session VIEW_MODE=func VIEW_SDC=$$fault SLACK_TABLE=$${fault%.sdc}.tsv \
		VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef VIEW_TOP=$(TOP) \
		$(PNR_CMD) scripts/port_slack.tcl > $${fault%.sdc}.log 2>&1 || { tail -20 $${fault%.sdc}.log; exit 1; }; \
	if python3 scripts/check_sdc_view.py $(VIEW_CHECK)/slack_func_$${corner}_working.tsv $${fault%.sdc}.tsv; then \
		echo "views: FAIL, the SDC view check passed a changed port delay"; exit 1; fi; \
	echo "views: the SDC view check failed on the fault, as it must"
	@entry=$(FAULT_CORNER); $(view_corner); \
	fault=$(VIEW_CHECK)/fault_$$corner.lib; \
	echo "views: fault, one arc edited in the timing model at $$corner (tests/faults/timing_model_arc.sed)"; \
	sed -f tests/faults/timing_model_arc.sed $(VIEWS_DIR)/$(TOP)_$$corner.lib > $$fault; \
	diff $(VIEWS_DIR)/$(TOP)_$$corner.lib $$fault && { echo "views: the fault changed nothing"; exit 1; }; \
	if python3 scripts/check_timing_model.py $$fault $(VIEW_CHECK)/model_figures_$$corner.tsv \
		$(VIEW_WORK)/model_$(MODEL_MODE)_$$corner.sdc; then \
		echo "views: FAIL, the timing model check passed an edited arc"; exit 1; fi; \
	echo "views: the timing model check failed on the fault, as it must"; \
	for mode in $(MODEL_EXTRA_MODES); do \
		fault=$(VIEW_CHECK)/fault_$${mode}_$$corner.lib; \
		echo "views: fault, one arc edited in the $$mode timing model at $$corner (tests/faults/timing_model_arc.sed)"; \
		sed -f tests/faults/timing_model_arc.sed $(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib > $$fault; \
		diff $(VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib $$fault && { echo "views: the fault changed nothing"; exit 1; }; \
		if python3 scripts/check_timing_model.py $$fault $(VIEW_CHECK)/model_figures_$${mode}_$$corner.tsv \
			$(VIEW_WORK)/model_$${mode}_$$corner.sdc; then \
			echo "views: FAIL, the timing model check passed an edited arc in the $$mode model"; exit 1; fi; \
		echo "views: the timing model check failed on the fault in the $$mode model, as it must"; \
	done
	@echo "views: checks PASS"
