# Release 1.2 layout: spare cells on the routed 1.1 database

SPARE_BUILD := build/spare
SPARE_LAYOUT := $(SPARE_BUILD)/layout
SPARE_PLAN := flow/spare_plan.txt
SPARE_ENV := $(LAYOUT_ENV) SPARE_START_DB=$(ECO_LAYOUT)/eco_final.odb SPARE_RESULTS=$(SPARE_LAYOUT) \
	SPARE_PLAN=$(SPARE_PLAN) SPARE_SLICES=$(LAYOUT_DIR)/slices.tsv
SPARE_INPUTS := $(LAYOUT_COMMON) $(SPARE_PLAN)
SPARE_STAMPS := $(SPARE_BUILD)/stamps

.PHONY: spare-cells spare-layout spare-picture

# Add the groups, tie them and clock their flops
$(SPARE_STAMPS)/spare_cells.sha: $(ECO_LAYOUT)/eco_final.odb FORCE
	$(call content_stamp,$(ECO_LAYOUT)/eco_final.odb flow/spare_cells.tcl $(SPARE_INPUTS) $(LAYOUT_DIR)/slices.tsv)

$(SPARE_LAYOUT)/spare_cells.odb: $(SPARE_STAMPS)/spare_cells.sha
	@mkdir -p $(@D)
	@echo "spare: cells, log in $(SPARE_LAYOUT)/spare_cells.log"
	@$(SPARE_ENV) $(PNR_CMD) flow/spare_cells.tcl > $(SPARE_LAYOUT)/spare_cells.log 2>&1 || \
		{ tail -30 $(SPARE_LAYOUT)/spare_cells.log; exit 1; }
	@grep "^spare: group\|^spare: [0-9]" $(SPARE_LAYOUT)/spare_cells.log

spare-cells: $(SPARE_LAYOUT)/spare_cells.odb

# Route the ties and the clock leaves, fill, and write the database
$(SPARE_STAMPS)/spare_final.sha: $(SPARE_LAYOUT)/spare_cells.odb FORCE
	$(call content_stamp,$(SPARE_LAYOUT)/spare_cells.odb $(SPARE_LAYOUT)/spare_tie_nets.txt $(SPARE_LAYOUT)/spare_clock_nets.txt \
		flow/spare_route.tcl $(SPARE_INPUTS) $(ROUTE_COMMON))

$(SPARE_LAYOUT)/spare_final.odb: $(SPARE_STAMPS)/spare_final.sha
	@echo "spare: routing, log in $(SPARE_LAYOUT)/spare_final.log"
	@$(SPARE_ENV) $(PNR_CMD) flow/spare_route.tcl > $(SPARE_LAYOUT)/spare_final.log 2>&1 || \
		{ tail -30 $(SPARE_LAYOUT)/spare_final.log; exit 1; }
	@grep "^spare: [0-9]\|^spare: tie" $(SPARE_LAYOUT)/spare_final.log

# Merge the routed DEF with the cell and SRAM layouts
$(SPARE_STAMPS)/gds_spare_final.sha: $(SPARE_LAYOUT)/spare_final.odb FORCE
	$(call content_stamp,$(SPARE_LAYOUT)/spare_final.def scripts/merge_gds.py)

$(SPARE_LAYOUT)/spare_final.gds: $(SPARE_STAMPS)/gds_spare_final.sha
	@echo "spare: $(@F)"
	@$(LAYOUT_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(SPARE_LAYOUT)/spare_final.def $@ > $(SPARE_LAYOUT)/merge_gds.log 2>&1 || \
		(tail -20 $(SPARE_LAYOUT)/merge_gds.log; exit 1)
	@tail -1 $(SPARE_LAYOUT)/merge_gds.log

spare-layout: $(SPARE_LAYOUT)/spare_final.gds

# Picture of the groups over the routed layout
spare-picture: $(SPARE_LAYOUT)/spare_final.odb
	$(LAYOUT_ENV) PICTURE_MARK_UM=6 $(PYTHON_EXE) scripts/eco_picture.py $(ECO_LAYOUT)/eco_final.def \
		$(SPARE_LAYOUT)/spare_final.def $(SPARE_LAYOUT)/spare_final.png
