# Release 1.3 layout: the stream-fault interrupt in the metal layers of the routed 1.2 database

METAL_BUILD := build/metal
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_REFERENCE := $(METAL_BUILD)/reference
METAL_START := $(SPARE_LAYOUT)/spare_final
METAL_SPARES := flow/metal_spares.txt
METAL_ENV := $(LAYOUT_ENV) METAL_START_DB=$(METAL_START).odb METAL_RESULTS=$(METAL_LAYOUT) \
	METAL_SPARES=$(METAL_SPARES) METAL_MATCHES=$(METAL_LAYOUT)/metal_matches.tcl \
	METAL_START_SPEF=$(SPARE_LAYOUT)/extraction_spare_final/parasitics/slow_1p08V_125C.spef
metal_extraction = $(METAL_LAYOUT)/extraction_$(1)/parasitics/slow_1p08V_125C.spef $(METAL_LAYOUT)/extraction_$(1)/parasitics/fast_1p32V_m40C.spef
METAL_STAMPS := $(METAL_BUILD)/stamps

.PHONY: metal-match metal-logic metal-layout metal-picture metal-mask-layers

# Synthesize the 1.1 RTL, whose function the 1.2 layout holds, with the nets that the change reads kept by name
$(METAL_STAMPS)/reference.sha: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_RTL_FILES) flow/metal_keep.txt scripts/keep_nets.py $(wildcard constraints/*.sdc) \
		tools/synth.tcl tools/tools.mk,NUM_SIMD_REGS=$(NUM_SIMD_REGS))

$(METAL_REFERENCE)/$(TOP).v: $(METAL_STAMPS)/reference.sha
	@rm -rf $(METAL_REFERENCE) && mkdir -p $(METAL_REFERENCE)
	@python3 scripts/keep_nets.py flow/metal_keep.txt $(METAL_REFERENCE)/source $(ECO_RTL_FILES) > $(METAL_REFERENCE)/keep.log
	@echo "metal reference: 1.1 RTL with kept nets, log in $(METAL_REFERENCE)/synth.log"
	@$(SYNTH_CMD) $(METAL_REFERENCE) $(NUM_SIMD_REGS) $(SYNTH_SDC) $(addprefix $(METAL_REFERENCE)/source/,$(ECO_RTL_FILES)) \
		> $(METAL_REFERENCE)/synth.log 2>&1 || { tail -20 $(METAL_REFERENCE)/synth.log; exit 1; }

# Find the layout's nets that the change reads, each proved equal to its reference net
$(METAL_STAMPS)/metal_matches.sha: $(METAL_REFERENCE)/$(TOP).v $(SPARE_GATE_NETLIST) FORCE
	$(call content_stamp,$(METAL_REFERENCE)/$(TOP).v $(SPARE_GATE_NETLIST) flow/metal_matches.txt scripts/eco_match.py)

$(METAL_LAYOUT)/metal_matches.tcl: $(METAL_STAMPS)/metal_matches.sha
	@mkdir -p $(@D)
	@echo "metal: matching nets, log in $(METAL_LAYOUT)/metal_matches.log"
	@python3 scripts/eco_match.py --liberty $(KIT_SLOW_LIB) --reference $(METAL_REFERENCE)/$(TOP).v \
		--layout $(SPARE_GATE_NETLIST) --spec flow/metal_matches.txt --output $@.new > $(METAL_LAYOUT)/metal_matches.log 2>&1 || \
		{ cat $(METAL_LAYOUT)/metal_matches.log; rm -f $@.new; exit 1; }
	@grep "eco match:" $(METAL_LAYOUT)/metal_matches.log | tail -4
	@mv $@.new $@

metal-match: $(METAL_LAYOUT)/metal_matches.tcl

# Rewire the used spare cells, stitch their flops into the chains, and take the changed nets off their wires
$(METAL_STAMPS)/metal_logic.sha: $(METAL_START).odb $(METAL_LAYOUT)/metal_matches.tcl \
		$(SPARE_LAYOUT)/extraction_spare_final/parasitics/slow_1p08V_125C.spef FORCE
	$(call content_stamp,$(METAL_START).odb $(METAL_LAYOUT)/metal_matches.tcl $(METAL_SPARES) flow/metal_logic.tcl \
		$(SPARE_LAYOUT)/extraction_spare_final/parasitics/slow_1p08V_125C.spef $(LAYOUT_COMMON) $(ROUTE_COMMON))

$(METAL_LAYOUT)/metal_logic.odb: $(METAL_STAMPS)/metal_logic.sha
	@echo "metal: spare cells, log in $(METAL_LAYOUT)/metal_logic.log"
	@$(METAL_ENV) $(PNR_CMD) flow/metal_logic.tcl > $(METAL_LAYOUT)/metal_logic.log 2>&1 || \
		{ tail -30 $(METAL_LAYOUT)/metal_logic.log; exit 1; }
	@grep "^metal: [0-9]\|stitched\|^scan stitch" $(METAL_LAYOUT)/metal_logic.log

metal-logic: $(METAL_LAYOUT)/metal_logic.odb

# Route the changed nets with every other net held
$(METAL_STAMPS)/metal_final.sha: $(METAL_LAYOUT)/metal_logic.odb FORCE
	$(call content_stamp,$(METAL_LAYOUT)/metal_logic.odb $(METAL_LAYOUT)/metal_changed_nets.txt flow/metal_route.tcl \
		$(LAYOUT_COMMON) $(ROUTE_COMMON))

$(METAL_LAYOUT)/metal_final.odb: $(METAL_STAMPS)/metal_final.sha
	@echo "metal: routing, log in $(METAL_LAYOUT)/metal_final.log"
	@$(METAL_ENV) METAL_FROM=metal_logic METAL_TO=metal_final $(PNR_CMD) flow/metal_route.tcl > $(METAL_LAYOUT)/metal_final.log 2>&1 || \
		{ tail -30 $(METAL_LAYOUT)/metal_final.log; exit 1; }
	@grep "^metal: [0-9]" $(METAL_LAYOUT)/metal_final.log

# Merge a routed DEF with the cell and SRAM layouts
$(METAL_STAMPS)/gds_metal_final.sha: $(METAL_LAYOUT)/metal_final.odb FORCE
	$(call content_stamp,$(METAL_LAYOUT)/metal_final.def scripts/merge_gds.py)

$(METAL_LAYOUT)/metal_final.gds: $(METAL_STAMPS)/gds_metal_final.sha
	@echo "metal: $(@F)"
	@$(LAYOUT_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(METAL_LAYOUT)/metal_final.def $@ > $(METAL_LAYOUT)/merge_gds.log 2>&1 || \
		(tail -20 $(METAL_LAYOUT)/merge_gds.log; exit 1)
	@tail -1 $(METAL_LAYOUT)/merge_gds.log

metal-layout: $(METAL_LAYOUT)/metal_final.gds

# Picture of the used spares and the changed nets over the routed layout
metal-picture: $(METAL_LAYOUT)/metal_final.odb scripts/metal_picture.py
	$(LAYOUT_ENV) $(PYTHON_EXE) scripts/metal_picture.py $(METAL_LAYOUT)/metal_final.def $(METAL_SPARES) \
		$(METAL_LAYOUT)/metal_changed_nets.txt $(METAL_LAYOUT)/metal_final.png

# Layers whose wiring differs from the routed 1.2 layout, for the integration notes
metal-mask-layers: $(METAL_LAYOUT)/metal_final.odb scripts/mask_layers.py
	python3 scripts/mask_layers.py $(METAL_START).def $(METAL_LAYOUT)/metal_final.def
