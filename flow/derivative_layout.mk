# Release 2.0 layout: the 1.4 flow on the dsp_core_2k netlist, with an outline of its own

DERIV_LAYOUT := $(DERIV_BUILD)/layout
DERIV_CONFIG ?= signoff/$(DERIV_TOP).toml
DERIV_PLAN := flow/spare_plan_2k.txt
DERIV_PINS := flow/power_frame.def
# A later implementation of 2.0 keeps its outline, which DERIV_OUTLINE then names
DERIV_OUTLINE ?=
DERIV_LAYOUT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	RESULTS_DIR=$(DERIV_LAYOUT) NETLIST=$(DERIV_NETLIST) FLOW_SDC=$(LAYOUT_SDC) DESIGNED_SPARES=$(DERIV_PLAN) \
	PINS_FROM=$(DERIV_PINS) POWER_RELEASE=1 DERIVATIVE_LAYOUT=1$(if $(DERIV_OUTLINE), FLOORPLAN_OUTLINE=$(DERIV_OUTLINE))
DERIV_STAMPS := $(DERIV_LAYOUT)/stamps

# Rewrite a stamp only when its list of hashes changes, so a stage reruns on a change of content alone
define deriv_stamp
	@mkdir -p $(@D)
	@{ $(call power_hash,$(1)) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "derivative layout: $(@F) changed"; fi
endef

# Inputs of each stage, the previous stage's database among them
deriv_extraction = $(DERIV_LAYOUT)/extraction_$(1)/parasitics/slow_1p08V_125C.spef $(DERIV_LAYOUT)/extraction_$(1)/parasitics/fast_1p32V_m40C.spef
deriv_floorplan_INPUTS := $(DERIV_NETLIST) flow/scan_swap.tcl flow/macro_plan.tcl $(DERIV_OUTLINE)
deriv_macros_INPUTS := $(DERIV_LAYOUT)/floorplan.odb flow/macro_plan.tcl
deriv_pins_INPUTS := $(DERIV_LAYOUT)/macros.odb $(DERIV_PINS) flow/macro_plan.tcl
deriv_power_grid_INPUTS := $(DERIV_LAYOUT)/pins.odb
deriv_slices_INPUTS := $(DERIV_LAYOUT)/power_grid.odb flow/macro_plan.tcl
deriv_scan_stitch_INPUTS := $(DERIV_LAYOUT)/slices.odb flow/spare_designed.tcl $(DERIV_PLAN)
deriv_global_place_INPUTS := $(DERIV_LAYOUT)/scan_stitch.odb flow/timing.tcl $(LAYOUT_SDC_FILES)
deriv_detail_place_INPUTS := $(DERIV_LAYOUT)/global_place.odb flow/timing.tcl $(LAYOUT_SDC_FILES)
deriv_clock_tree_INPUTS := $(DERIV_LAYOUT)/detail_place.odb $(ROUTE_COMMON)
deriv_post_tree_INPUTS := $(DERIV_LAYOUT)/clock_tree.odb $(ROUTE_COMMON)
deriv_global_route_INPUTS := $(DERIV_LAYOUT)/post_tree.odb $(ROUTE_COMMON)
deriv_detail_route_INPUTS := $(DERIV_LAYOUT)/global_route.odb $(ROUTE_COMMON)
deriv_final_INPUTS := $(DERIV_LAYOUT)/detail_route.odb $(ROUTE_COMMON)
deriv_eco_INPUTS := $(DERIV_LAYOUT)/final.odb $(call deriv_extraction,final) $(ROUTE_COMMON)
deriv_eco_second_INPUTS := $(DERIV_LAYOUT)/eco.odb $(call deriv_extraction,eco) flow/eco.tcl $(ROUTE_COMMON)
deriv_eco_third_INPUTS := $(DERIV_LAYOUT)/eco_second.odb $(call deriv_extraction,eco_second) flow/eco.tcl $(ROUTE_COMMON)
deriv_eco_clock_INPUTS := $(DERIV_LAYOUT)/eco_third.odb $(call deriv_extraction,eco_third) $(ROUTE_COMMON)
DERIV_STAGES := floorplan macros pins power_grid slices scan_stitch global_place detail_place \
	clock_tree post_tree global_route detail_route final eco eco_second eco_third eco_clock

# Run a stage script of the flow in the 2.0 folder
# The stamp holds the stage's inputs and the settings that reach the script, but not the thread count.
define deriv_stage
$(DERIV_STAMPS)/$(1).sha: deriv_inputs $$(deriv_$(1)_INPUTS) flow/$(1).tcl $(LAYOUT_COMMON)
	$$(call deriv_stamp,$$(filter-out deriv_inputs,$$^),$(DERIV_LAYOUT_ENV))

$(DERIV_LAYOUT)/$(1).odb: $(DERIV_STAMPS)/$(1).sha
	@echo "derivative layout: $(1), log in $(DERIV_LAYOUT)/$(1).log"
	@$(DERIV_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) flow/$(1).tcl > $(DERIV_LAYOUT)/$(1).log 2>&1 || \
		(tail -30 $(DERIV_LAYOUT)/$(1).log; exit 1)
	@grep -h "^$(1):\|^spare: [0-9]\|^scan stitch: chain\|^slices:\|^macros:\|^floorplan:\|^pins:\|^worst slack\|^tns\|^Design area\|^post tree\|^eco: .*corner\|^eco clock:" \
		$(DERIV_LAYOUT)/$(1).log || true
endef
$(foreach stage,$(DERIV_STAGES),$(eval $(call deriv_stage,$(stage))))

.PHONY: deriv_inputs derivative-place derivative-route derivative-eco derivative-layout
deriv_inputs:

# Merge a routed DEF with the cell and SRAM layouts
# The merged file carries the time of its writing, so what reads it stamps the merge's inputs instead.
$(DERIV_STAMPS)/%.gds.sha: $(DERIV_LAYOUT)/%.odb scripts/merge_gds.py deriv_inputs
	$(call deriv_stamp,$(DERIV_LAYOUT)/$*.def scripts/merge_gds.py,$(FLOW_HOME) $(PDK_ROOT) $(DERIV_SRAMS))

$(DERIV_LAYOUT)/%.gds: $(DERIV_STAMPS)/%.gds.sha
	@echo "derivative layout: $(@F)"
	@$(DERIV_LAYOUT_ENV) MERGE_SRAMS="$(DERIV_SRAMS)" $(PYTHON_EXE) scripts/merge_gds.py $(DERIV_LAYOUT)/$*.def $@ > $(DERIV_LAYOUT)/merge_gds_$*.log 2>&1 || \
		(tail -20 $(DERIV_LAYOUT)/merge_gds_$*.log; exit 1)
	@tail -1 $(DERIV_LAYOUT)/merge_gds_$*.log

# Sign-off extraction of a 2.0 layout
$(DERIV_STAMPS)/extraction_%.sha: $(DERIV_LAYOUT)/%.gds $(DERIV_DESIGN) $(DERIV_NETLIST) $(DERIV_CONFIG) deriv_inputs
	$(call deriv_stamp,$(DERIV_LAYOUT)/$*.def $(DERIV_STAMPS)/$*.gds.sha $(DERIV_DESIGN) $(DERIV_NETLIST) $(DERIV_CONFIG),)

$(DERIV_LAYOUT)/extraction_%/parasitics/slow_1p08V_125C.spef $(DERIV_LAYOUT)/extraction_%/parasitics/fast_1p32V_m40C.spef &: \
		$(DERIV_STAMPS)/extraction_%.sha
	@echo "derivative layout: sign-off extraction of $*, log in $(DERIV_LAYOUT)/extraction_$*.log"
	@signoff run $(DERIV_CONFIG) -D layout=$* --only parasitics --out $(DERIV_LAYOUT)/extraction_$* > $(DERIV_LAYOUT)/extraction_$*.log 2>&1; \
		tail -3 $(DERIV_LAYOUT)/extraction_$*.log
	@test -s $(DERIV_LAYOUT)/extraction_$*/parasitics/slow_1p08V_125C.spef
	@test -s $(DERIV_LAYOUT)/extraction_$*/parasitics/fast_1p32V_m40C.spef

# Keep the merged layouts and the extractions of the ECO rounds
.SECONDARY: $(foreach name,final eco eco_second eco_third eco_clock,$(DERIV_LAYOUT)/$(name).gds $(call deriv_extraction,$(name)))

# Name the stamps of the merges and extractions, so make keeps them
$(foreach name,final eco eco_second eco_third eco_clock,$(DERIV_STAMPS)/$(name).gds.sha $(DERIV_STAMPS)/extraction_$(name).sha):

derivative-place: $(DERIV_LAYOUT)/detail_place.odb
derivative-route: $(DERIV_LAYOUT)/final.odb
# The last stage of the layout, for a release whose layout ends after the third ECO round
DERIV_FINAL ?= eco_third

derivative-eco: $(DERIV_LAYOUT)/eco_third.odb
derivative-layout: $(DERIV_LAYOUT)/$(DERIV_FINAL).gds
