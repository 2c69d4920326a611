# Release 1.5 layout: the 1.4 stage scripts on the 1.5 netlist at 8.00 ns, in the outline and at the pins of 1.4

SPEED_LAYOUT := $(SPEED_BUILD)/layout
SPEED_CONFIG ?= signoff/$(TOP)_125.toml
SPEED_PLAN := flow/spare_plan.txt
SPEED_OUTLINE := flow/power_frame.def
SPEED_LAYOUT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	RESULTS_DIR=$(SPEED_LAYOUT) NETLIST=$(SPEED_NETLIST) FLOW_SDC=$(SPEED_SDC) DESIGNED_SPARES=$(SPEED_PLAN) \
	FLOORPLAN_OUTLINE=$(SPEED_OUTLINE) PINS_FROM=$(SPEED_OUTLINE) POWER_RELEASE=1 SPEED_RELEASE=1$(if $(SPEED_REGIONS), PLACEMENT_REGIONS=1)$(if $(SPEED_OUTPUT_REGISTERS), OUTPUT_REGISTERS=1)
SPEED_STAMPS := $(SPEED_LAYOUT)/stamps
SPEED_ROUTE_COMMON := flow/corners.tcl flow/corner_wires.tcl flow/timing.tcl $(SPEED_SDC_FILES)

# Hash a list of files by content
# A SPEF is hashed without its *DATE line, since extraction writes a new date each time.
define speed_hash
for file in $(1); do case $$file in *.spef) printf '%s  %s\n' "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d ' ' -f 1)" $$file ;; *) sha256sum $$file ;; esac; done
endef

# Rewrite a stamp only when its list of hashes changes, so a stage reruns on a change of content alone
define speed_stamp
	@mkdir -p $(@D)
	@{ $(call speed_hash,$(1)) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "speed layout: $(@F) changed"; fi
endef

# Inputs of each stage, the previous stage's database among them
speed_extraction = $(SPEED_LAYOUT)/extraction_$(1)/parasitics/slow_1p08V_125C.spef $(SPEED_LAYOUT)/extraction_$(1)/parasitics/fast_1p32V_m40C.spef
speed_floorplan_INPUTS := $(SPEED_NETLIST) $(SPEED_OUTLINE) flow/scan_swap.tcl flow/macro_plan.tcl
speed_macros_INPUTS := $(SPEED_LAYOUT)/floorplan.odb flow/macro_plan.tcl
speed_pins_INPUTS := $(SPEED_LAYOUT)/macros.odb $(SPEED_OUTLINE) flow/macro_plan.tcl
speed_power_grid_INPUTS := $(SPEED_LAYOUT)/pins.odb
speed_slices_INPUTS := $(SPEED_LAYOUT)/power_grid.odb flow/macro_plan.tcl
speed_scan_stitch_INPUTS := $(SPEED_LAYOUT)/slices.odb flow/spare_designed.tcl $(SPEED_PLAN)
speed_global_place_INPUTS := $(SPEED_LAYOUT)/scan_stitch.odb flow/timing.tcl $(SPEED_SDC_FILES)
speed_detail_place_INPUTS := $(SPEED_LAYOUT)/global_place.odb flow/timing.tcl $(SPEED_SDC_FILES)
speed_clock_tree_INPUTS := $(SPEED_LAYOUT)/detail_place.odb $(SPEED_ROUTE_COMMON)
speed_post_tree_INPUTS := $(SPEED_LAYOUT)/clock_tree.odb $(SPEED_ROUTE_COMMON)
speed_global_route_INPUTS := $(SPEED_LAYOUT)/post_tree.odb $(SPEED_ROUTE_COMMON)
speed_detail_route_INPUTS := $(SPEED_LAYOUT)/global_route.odb $(SPEED_ROUTE_COMMON)
speed_final_INPUTS := $(SPEED_LAYOUT)/detail_route.odb $(SPEED_ROUTE_COMMON)
speed_eco_INPUTS := $(SPEED_LAYOUT)/final.odb $(call speed_extraction,final) $(SPEED_ROUTE_COMMON)
speed_eco_second_INPUTS := $(SPEED_LAYOUT)/eco.odb $(call speed_extraction,eco) flow/eco.tcl $(SPEED_ROUTE_COMMON)
speed_eco_third_INPUTS := $(SPEED_LAYOUT)/eco_second.odb $(call speed_extraction,eco_second) flow/eco.tcl $(SPEED_ROUTE_COMMON)
speed_eco_clock_INPUTS := $(SPEED_LAYOUT)/eco_third.odb $(call speed_extraction,eco_third) $(SPEED_ROUTE_COMMON)
SPEED_STAGES := floorplan macros pins power_grid slices scan_stitch global_place detail_place \
	clock_tree post_tree global_route detail_route final eco eco_second eco_third eco_clock

# Run a stage script of the flow in the 1.4 folder
# The stamp holds the stage's inputs and the settings that reach the script, but not the thread count.
define speed_stage
$(SPEED_STAMPS)/$(1).sha: speed_inputs $$(speed_$(1)_INPUTS) flow/$(1).tcl $(LAYOUT_COMMON)
	$$(call speed_stamp,$$(filter-out speed_inputs,$$^),$(SPEED_LAYOUT_ENV))

$(SPEED_LAYOUT)/$(1).odb: $(SPEED_STAMPS)/$(1).sha
	@echo "speed layout: $(1), log in $(SPEED_LAYOUT)/$(1).log"
	@$(SPEED_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) flow/$(1).tcl > $(SPEED_LAYOUT)/$(1).log 2>&1 || \
		(tail -30 $(SPEED_LAYOUT)/$(1).log; exit 1)
	@grep -h "^$(1):\|^spare: [0-9]\|^scan stitch: chain\|^slices:\|^macros:\|^floorplan:\|^worst slack\|^tns\|^Design area\|^post tree\|^eco: .*corner\|^eco clock:" \
		$(SPEED_LAYOUT)/$(1).log || true
endef
$(foreach stage,$(SPEED_STAGES),$(eval $(call speed_stage,$(stage))))

.PHONY: speed_inputs speed-place speed-route speed-eco speed-layout
speed_inputs:

# Merge a routed DEF with the cell and SRAM layouts
# The merged file carries the time of its writing, so what reads it stamps the merge's inputs instead.
$(SPEED_STAMPS)/%.gds.sha: $(SPEED_LAYOUT)/%.odb scripts/merge_gds.py speed_inputs
	$(call speed_stamp,$(SPEED_LAYOUT)/$*.def scripts/merge_gds.py,$(FLOW_HOME) $(PDK_ROOT))

$(SPEED_LAYOUT)/%.gds: $(SPEED_STAMPS)/%.gds.sha
	@echo "speed layout: $(@F)"
	@$(SPEED_LAYOUT_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(SPEED_LAYOUT)/$*.def $@ > $(SPEED_LAYOUT)/merge_gds_$*.log 2>&1 || \
		(tail -20 $(SPEED_LAYOUT)/merge_gds_$*.log; exit 1)
	@tail -1 $(SPEED_LAYOUT)/merge_gds_$*.log

# Sign-off extraction of a 1.4 layout
$(SPEED_STAMPS)/extraction_%.sha: $(SPEED_LAYOUT)/%.gds $(SPEED_DESIGN) $(SPEED_NETLIST) $(SPEED_CONFIG) speed_inputs
	$(call speed_stamp,$(SPEED_LAYOUT)/$*.def $(SPEED_STAMPS)/$*.gds.sha $(SPEED_DESIGN) $(SPEED_NETLIST) $(SPEED_CONFIG),)

$(SPEED_LAYOUT)/extraction_%/parasitics/slow_1p08V_125C.spef $(SPEED_LAYOUT)/extraction_%/parasitics/fast_1p32V_m40C.spef &: \
		$(SPEED_STAMPS)/extraction_%.sha
	@echo "speed layout: sign-off extraction of $*, log in $(SPEED_LAYOUT)/extraction_$*.log"
	@signoff run $(SPEED_CONFIG) -D layout=$* -D folder=$(SPEED_LAYOUT) --only parasitics --out $(SPEED_LAYOUT)/extraction_$* > $(SPEED_LAYOUT)/extraction_$*.log 2>&1; \
		tail -3 $(SPEED_LAYOUT)/extraction_$*.log
	@test -s $(SPEED_LAYOUT)/extraction_$*/parasitics/slow_1p08V_125C.spef
	@test -s $(SPEED_LAYOUT)/extraction_$*/parasitics/fast_1p32V_m40C.spef

# Keep the merged layouts and the extractions of the ECO rounds
.SECONDARY: $(foreach name,final eco eco_second eco_third eco_clock,$(SPEED_LAYOUT)/$(name).gds $(call speed_extraction,$(name)))

# Name the stamps of the merges and extractions
# Make takes a stamp that only a pattern names for an intermediate file, which
# it removes at the end and whose remaking it counts as a change, so the merge
# or the extraction would run again with nothing changed.
$(foreach name,final eco eco_second eco_third eco_clock,$(SPEED_STAMPS)/$(name).gds.sha $(SPEED_STAMPS)/extraction_$(name).sha):

speed-place: $(SPEED_LAYOUT)/detail_place.odb
speed-route: $(SPEED_LAYOUT)/final.odb
# The last stage of the layout, for a release whose layout ends after the third ECO round
SPEED_FINAL ?= eco_third

speed-eco: $(SPEED_LAYOUT)/eco_third.odb
speed-layout: $(SPEED_LAYOUT)/$(SPEED_FINAL).gds

# Density of each floorplan region, a report
.PHONY: speed-region-density
speed-region-density: $(SPEED_LAYOUT)/$(DENSITY_STAGE).odb
	@$(SPEED_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS) DENSITY_STAGE=$(DENSITY_STAGE) $(PNR_CMD) scripts/region_density.tcl \
		> $(SPEED_LAYOUT)/region_density_$(DENSITY_STAGE).log 2>&1 || \
		{ grep "^region density: FAIL" $(SPEED_LAYOUT)/region_density_$(DENSITY_STAGE).log || tail -20 $(SPEED_LAYOUT)/region_density_$(DENSITY_STAGE).log; exit 1; }
	@grep "^regions:\|^region density:" $(SPEED_LAYOUT)/region_density_$(DENSITY_STAGE).log
