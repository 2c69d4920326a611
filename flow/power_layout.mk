# Release 1.4 layout: the whole flow on the 1.4 netlist, with the spare cells designed in

POWER_LAYOUT := $(POWER_BUILD)/layout
POWER_CONFIG ?= signoff/$(TOP)_power.toml
POWER_PLAN := flow/spare_plan.txt
POWER_OUTLINE := flow/power_frame.def
POWER_LAYOUT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	RESULTS_DIR=$(POWER_LAYOUT) NETLIST=$(POWER_NETLIST) FLOW_SDC=$(LAYOUT_SDC) DESIGNED_SPARES=$(POWER_PLAN) \
	FLOORPLAN_OUTLINE=$(POWER_OUTLINE) PINS_FROM=$(POWER_OUTLINE) POWER_RELEASE=1$(if $(POWER_OUTPUT_REGISTERS), OUTPUT_REGISTERS=1)
POWER_STAMPS := $(POWER_LAYOUT)/stamps

# Hash a list of files by content
# A SPEF is hashed without its *DATE line, since extraction writes a new date each time.
define power_hash
for file in $(1); do case $$file in *.spef) printf '%s  %s\n' "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d ' ' -f 1)" $$file ;; *) sha256sum $$file ;; esac; done
endef

# Rewrite a stamp only when its list of hashes changes, so a stage reruns on a change of content alone
define power_stamp
	@mkdir -p $(@D)
	@{ $(call power_hash,$(1)) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power layout: $(@F) changed"; fi
endef

# Inputs of each stage, the previous stage's database among them
power_extraction = $(POWER_LAYOUT)/extraction_$(1)/parasitics/slow_1p08V_125C.spef $(POWER_LAYOUT)/extraction_$(1)/parasitics/fast_1p32V_m40C.spef
power_floorplan_INPUTS := $(POWER_NETLIST) $(POWER_OUTLINE) flow/scan_swap.tcl flow/macro_plan.tcl
power_macros_INPUTS := $(POWER_LAYOUT)/floorplan.odb flow/macro_plan.tcl
power_pins_INPUTS := $(POWER_LAYOUT)/macros.odb $(POWER_OUTLINE) flow/macro_plan.tcl
power_power_grid_INPUTS := $(POWER_LAYOUT)/pins.odb
power_slices_INPUTS := $(POWER_LAYOUT)/power_grid.odb flow/macro_plan.tcl
power_scan_stitch_INPUTS := $(POWER_LAYOUT)/slices.odb flow/spare_designed.tcl $(POWER_PLAN)
power_global_place_INPUTS := $(POWER_LAYOUT)/scan_stitch.odb flow/timing.tcl $(LAYOUT_SDC_FILES)
power_detail_place_INPUTS := $(POWER_LAYOUT)/global_place.odb flow/timing.tcl $(LAYOUT_SDC_FILES)
power_clock_tree_INPUTS := $(POWER_LAYOUT)/detail_place.odb $(ROUTE_COMMON)
power_post_tree_INPUTS := $(POWER_LAYOUT)/clock_tree.odb $(ROUTE_COMMON)
power_global_route_INPUTS := $(POWER_LAYOUT)/post_tree.odb $(ROUTE_COMMON)
power_detail_route_INPUTS := $(POWER_LAYOUT)/global_route.odb $(ROUTE_COMMON)
power_final_INPUTS := $(POWER_LAYOUT)/detail_route.odb $(ROUTE_COMMON)
power_eco_INPUTS := $(POWER_LAYOUT)/final.odb $(call power_extraction,final) $(ROUTE_COMMON)
power_eco_second_INPUTS := $(POWER_LAYOUT)/eco.odb $(call power_extraction,eco) flow/eco.tcl $(ROUTE_COMMON)
power_eco_third_INPUTS := $(POWER_LAYOUT)/eco_second.odb $(call power_extraction,eco_second) flow/eco.tcl $(ROUTE_COMMON)
power_eco_clock_INPUTS := $(POWER_LAYOUT)/eco_third.odb $(call power_extraction,eco_third) $(ROUTE_COMMON)
POWER_STAGES := floorplan macros pins power_grid slices scan_stitch global_place detail_place \
	clock_tree post_tree global_route detail_route final eco eco_second eco_third eco_clock

# Run a stage script of the flow in the 1.4 folder
# The stamp holds the stage's inputs and the settings that reach the script, but not the thread count.
define power_stage
$(POWER_STAMPS)/$(1).sha: power_inputs $$(power_$(1)_INPUTS) flow/$(1).tcl $(LAYOUT_COMMON)
	$$(call power_stamp,$$(filter-out power_inputs,$$^),$(POWER_LAYOUT_ENV))

$(POWER_LAYOUT)/$(1).odb: $(POWER_STAMPS)/$(1).sha
	@echo "power layout: $(1), log in $(POWER_LAYOUT)/$(1).log"
	@$(POWER_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) flow/$(1).tcl > $(POWER_LAYOUT)/$(1).log 2>&1 || \
		(tail -30 $(POWER_LAYOUT)/$(1).log; exit 1)
	@grep -h "^$(1):\|^spare: [0-9]\|^scan stitch: chain\|^slices:\|^macros:\|^floorplan:\|^worst slack\|^tns\|^Design area\|^post tree\|^eco: .*corner\|^eco clock:" \
		$(POWER_LAYOUT)/$(1).log || true
endef
$(foreach stage,$(POWER_STAGES),$(eval $(call power_stage,$(stage))))

.PHONY: power_inputs power-place power-route power-eco power-layout
power_inputs:

# Merge a routed DEF with the cell and SRAM layouts
# The merged file carries the time of its writing, so what reads it stamps the merge's inputs instead.
$(POWER_STAMPS)/%.gds.sha: $(POWER_LAYOUT)/%.odb scripts/merge_gds.py power_inputs
	$(call power_stamp,$(POWER_LAYOUT)/$*.def scripts/merge_gds.py,$(FLOW_HOME) $(PDK_ROOT))

$(POWER_LAYOUT)/%.gds: $(POWER_STAMPS)/%.gds.sha
	@echo "power layout: $(@F)"
	@$(POWER_LAYOUT_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(POWER_LAYOUT)/$*.def $@ > $(POWER_LAYOUT)/merge_gds_$*.log 2>&1 || \
		(tail -20 $(POWER_LAYOUT)/merge_gds_$*.log; exit 1)
	@tail -1 $(POWER_LAYOUT)/merge_gds_$*.log

# Sign-off extraction of a 1.4 layout
$(POWER_STAMPS)/extraction_%.sha: $(POWER_LAYOUT)/%.gds $(POWER_DESIGN) $(POWER_NETLIST) $(POWER_CONFIG) power_inputs
	$(call power_stamp,$(POWER_LAYOUT)/$*.def $(POWER_STAMPS)/$*.gds.sha $(POWER_DESIGN) $(POWER_NETLIST) $(POWER_CONFIG),)

$(POWER_LAYOUT)/extraction_%/parasitics/slow_1p08V_125C.spef $(POWER_LAYOUT)/extraction_%/parasitics/fast_1p32V_m40C.spef &: \
		$(POWER_STAMPS)/extraction_%.sha
	@echo "power layout: sign-off extraction of $*, log in $(POWER_LAYOUT)/extraction_$*.log"
	@signoff run $(POWER_CONFIG) -D layout=$* --only parasitics --out $(POWER_LAYOUT)/extraction_$* > $(POWER_LAYOUT)/extraction_$*.log 2>&1; \
		tail -3 $(POWER_LAYOUT)/extraction_$*.log
	@test -s $(POWER_LAYOUT)/extraction_$*/parasitics/slow_1p08V_125C.spef
	@test -s $(POWER_LAYOUT)/extraction_$*/parasitics/fast_1p32V_m40C.spef

# Keep the merged layouts and the extractions of the ECO rounds
.SECONDARY: $(foreach name,final eco eco_second eco_third eco_clock,$(POWER_LAYOUT)/$(name).gds $(call power_extraction,$(name)))

# Name the stamps of the merges and extractions
# Make takes a stamp that only a pattern names for an intermediate file, which
# it removes at the end and whose remaking it counts as a change, so the merge
# or the extraction would run again with nothing changed.
$(foreach name,final eco eco_second eco_third eco_clock,$(POWER_STAMPS)/$(name).gds.sha $(POWER_STAMPS)/extraction_$(name).sha):

power-place: $(POWER_LAYOUT)/detail_place.odb
power-route: $(POWER_LAYOUT)/final.odb
# The last stage of the layout, for a release whose layout ends after the third ECO round
POWER_FINAL ?= eco_third

power-eco: $(POWER_LAYOUT)/eco_third.odb
power-layout: $(POWER_LAYOUT)/$(POWER_FINAL).gds
