# Release 1.1 layout: the stream status ECO on the routed 1.0 database

ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_START := $(LAYOUT_DIR)/eco_third
ECO_ENV := $(LAYOUT_ENV) ECO_START_DB=$(ECO_START).odb ECO_RESULTS=$(ECO_LAYOUT) \
	ECO_MATCHES=$(ECO_LAYOUT)/stream_matches.tcl ECO_NETLIST=$(ECO_NETLIST)
ECO_REFERENCE := $(ECO_BUILD)/reference
eco_extraction = $(ECO_LAYOUT)/extraction_$(1)/parasitics/slow_1p08V_125C.spef $(ECO_LAYOUT)/extraction_$(1)/parasitics/fast_1p32V_m40C.spef
KIT_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_STAMPS := $(ECO_BUILD)/stamps

.PHONY: eco-layout eco-logic

# Synthesize the 1.0 RTL again with the nets that the ECO reads kept by name
$(ECO_STAMPS)/reference.sha: FORCE
	$(call content_stamp,$(RTL_FILES) flow/stream_keep.txt scripts/keep_nets.py $(wildcard constraints/*.sdc) \
		tools/synth.tcl tools/tools.mk,NUM_SIMD_REGS=$(NUM_SIMD_REGS))

$(ECO_REFERENCE)/$(TOP).v: $(ECO_STAMPS)/reference.sha
	@rm -rf $(ECO_REFERENCE) && mkdir -p $(ECO_REFERENCE)
	@python3 scripts/keep_nets.py flow/stream_keep.txt $(ECO_REFERENCE)/source $(RTL_FILES) > $(ECO_REFERENCE)/keep.log
	@echo "eco reference: 1.0 RTL with kept nets, log in $(ECO_REFERENCE)/synth.log"
	@$(SYNTH_CMD) $(ECO_REFERENCE) $(NUM_SIMD_REGS) $(SYNTH_SDC) $(addprefix $(ECO_REFERENCE)/source/,$(RTL_FILES)) \
		> $(ECO_REFERENCE)/synth.log 2>&1 || { tail -20 $(ECO_REFERENCE)/synth.log; exit 1; }

# Write the netlist of the routed 1.0 database
$(ECO_STAMPS)/start.sha: $(ECO_START).odb FORCE
	$(call content_stamp,$(ECO_START).odb scripts/write_netlist.tcl)

$(ECO_LAYOUT)/start.v: $(ECO_STAMPS)/start.sha
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) CHECKED_DB=$(ECO_START).odb NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(ECO_LAYOUT)/start_netlist.log 2>&1 || \
		{ tail -20 $(ECO_LAYOUT)/start_netlist.log; exit 1; }

# Find the layout's nets that the change reads, each proved equal to its reference net
$(ECO_STAMPS)/stream_matches.sha: $(ECO_REFERENCE)/$(TOP).v $(ECO_LAYOUT)/start.v FORCE
	$(call content_stamp,$(ECO_REFERENCE)/$(TOP).v $(ECO_LAYOUT)/start.v flow/stream_matches.txt scripts/eco_match.py)

$(ECO_LAYOUT)/stream_matches.tcl: $(ECO_STAMPS)/stream_matches.sha
	@echo "eco: matching nets, log in $(ECO_LAYOUT)/stream_matches.log"
	@python3 scripts/eco_match.py --liberty $(KIT_SLOW_LIB) --reference $(ECO_REFERENCE)/$(TOP).v \
		--layout $(ECO_LAYOUT)/start.v --spec flow/stream_matches.txt --output $@.new > $(ECO_LAYOUT)/stream_matches.log 2>&1 || \
		{ cat $(ECO_LAYOUT)/stream_matches.log; rm -f $@.new; exit 1; }
	@grep "eco match:" $(ECO_LAYOUT)/stream_matches.log | tail -4
	@mv $@.new $@

# Add the logic, place it, clock it and stitch it into the chains
$(ECO_STAMPS)/stream_logic.sha: $(ECO_START).odb $(ECO_LAYOUT)/stream_matches.tcl FORCE
	$(call content_stamp,$(ECO_START).odb $(ECO_LAYOUT)/stream_matches.tcl flow/stream_logic.tcl $(ROUTE_COMMON) $(LAYOUT_COMMON))

$(ECO_LAYOUT)/stream_logic.odb: $(ECO_STAMPS)/stream_logic.sha
	@echo "eco: stream logic, log in $(ECO_LAYOUT)/stream_logic.log"
	@$(ECO_ENV) $(PNR_CMD) flow/stream_logic.tcl > $(ECO_LAYOUT)/stream_logic.log 2>&1 || \
		{ tail -30 $(ECO_LAYOUT)/stream_logic.log; exit 1; }
	@grep "^eco: .*cells added\|^eco: chain\|^scan stitch" $(ECO_LAYOUT)/stream_logic.log

eco-logic: $(ECO_LAYOUT)/stream_logic.odb

# Keep the merged layouts of the 1.0 ECO rounds, so that reading the start database merges nothing again
.SECONDARY: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/eco.gds $(LAYOUT_DIR)/eco_second.gds $(ECO_LAYOUT)/stream_route.gds

# Route the changed nets, then repair with buffers on sign-off's extraction and route again
STREAM_ROUTE_INPUTS := flow/stream_route.tcl $(ROUTE_COMMON) $(LAYOUT_COMMON)

$(ECO_STAMPS)/stream_route.sha: $(ECO_LAYOUT)/stream_logic.odb FORCE
	$(call content_stamp,$(ECO_LAYOUT)/stream_logic.odb $(ECO_LAYOUT)/stream_logic_nets.txt $(STREAM_ROUTE_INPUTS))

$(ECO_LAYOUT)/stream_route.odb: $(ECO_STAMPS)/stream_route.sha
	@echo "eco: routing the changed nets, log in $(ECO_LAYOUT)/stream_route.log"
	@$(ECO_ENV) ECO_FROM=stream_logic ECO_TO=stream_route ECO_REPAIR=0 ECO_CHANGED_NETS=$(ECO_LAYOUT)/stream_logic_nets.txt \
		$(PNR_CMD) flow/stream_route.tcl > $(ECO_LAYOUT)/stream_route.log 2>&1 || { tail -30 $(ECO_LAYOUT)/stream_route.log; exit 1; }
	@grep "^eco: \|^worst slack" $(ECO_LAYOUT)/stream_route.log

$(ECO_STAMPS)/eco_final.sha: $(ECO_LAYOUT)/stream_route.odb $(call eco_extraction,stream_route) FORCE
	$(call content_stamp,$(ECO_LAYOUT)/stream_route.odb $(call eco_extraction,stream_route) $(STREAM_ROUTE_INPUTS))

$(ECO_LAYOUT)/eco_final.odb: $(ECO_STAMPS)/eco_final.sha
	@echo "eco: buffer repair and routing, log in $(ECO_LAYOUT)/eco_final.log"
	@$(ECO_ENV) ECO_FROM=stream_route ECO_TO=eco_final ECO_REPAIR=1 \
		$(PNR_CMD) flow/stream_route.tcl > $(ECO_LAYOUT)/eco_final.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco_final.log; exit 1; }
	@grep "^eco: \|^worst slack" $(ECO_LAYOUT)/eco_final.log

# Merge a routed DEF of the ECO with the cell and SRAM layouts
.PRECIOUS: $(ECO_STAMPS)/gds_%.sha $(ECO_STAMPS)/extraction_%.sha

$(ECO_STAMPS)/gds_%.sha: $(ECO_LAYOUT)/%.odb FORCE
	$(call content_stamp,$(ECO_LAYOUT)/$*.def scripts/merge_gds.py)

$(ECO_LAYOUT)/%.gds: $(ECO_STAMPS)/gds_%.sha
	@echo "eco: $(@F)"
	@$(LAYOUT_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(ECO_LAYOUT)/$*.def $@ > $(ECO_LAYOUT)/merge_gds_$*.log 2>&1 || \
		(tail -20 $(ECO_LAYOUT)/merge_gds_$*.log; exit 1)
	@tail -3 $(ECO_LAYOUT)/merge_gds_$*.log

# Sign-off extraction of an ECO layout
ECO_EXTRACTION_INPUTS := signoff/$(TOP)_eco.toml $(EXTRACTION_COMMON)
$(ECO_STAMPS)/extraction_stream_route.sha $(ECO_STAMPS)/extraction_eco_final.sha:

$(ECO_STAMPS)/extraction_%.sha: $(ECO_LAYOUT)/%.gds $(ECO_DESIGN) $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_LAYOUT)/$*.def $(ECO_STAMPS)/gds_$*.sha $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_EXTRACTION_INPUTS),$(SIGNOFF_VERSION))

$(ECO_LAYOUT)/extraction_%/parasitics/slow_1p08V_125C.spef $(ECO_LAYOUT)/extraction_%/parasitics/fast_1p32V_m40C.spef &: $(ECO_STAMPS)/extraction_%.sha
	@echo "eco: sign-off extraction of $*"
	@signoff run signoff/dsp_core_eco.toml -D layout=$* --only parasitics --out $(ECO_LAYOUT)/extraction_$* > $(ECO_LAYOUT)/extraction_$*.log 2>&1; \
		tail -3 $(ECO_LAYOUT)/extraction_$*.log
	@test -s $(ECO_LAYOUT)/extraction_$*/parasitics/slow_1p08V_125C.spef

eco-layout: $(ECO_LAYOUT)/eco_final.gds

# Worst slack into the registers that the ECO's read paths reach, on both layouts
# Each corner is timed in a session of its own, on the sign-off extraction.
SLACK_REGISTERS := u_agent.response_q* u_dma.data_high_q* u_core.u_fetch.bundle_q* u_core.register_data_m_q* \
	u_bridge.hrdata_q* u_regs.stream_status_q* u_regs.rcv_started_q*
SLACK_FROM := u_regs.stream_status_q* u_regs.rcv_started_q*
SLACK_LAYOUTS := $(LAYOUT_DIR):eco_third $(ECO_LAYOUT):eco_final
SLACK_CORNERS := setup:slow_1p08V_125C:slow_1p08V_125C:slow_1p08V_125C hold:fast_1p32V_m40C:fast_1p32V_m40C:fast_1p32V_m55C

.PHONY: eco-register-slack

eco-register-slack: $(ECO_LAYOUT)/eco_final.odb $(call eco_extraction,eco_final) $(call extraction,eco_third)
	@rm -f $(ECO_BUILD)/register_slack.tsv
	@for layout in $(SLACK_LAYOUTS); do \
		for entry in $(SLACK_CORNERS); do \
			check=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
			table=$(ECO_BUILD)/register_slack_$${layout#*:}_$$check.tsv; \
			$(LAYOUT_ENV) RESULTS_DIR=$${layout%%:*} VIEW_LAYOUT=$${layout#*:} VIEW_CORNER=$$corner VIEW_CELL_CORNER=$$cells \
				VIEW_SRAM_CORNER=$$sram VIEW_SDC=constraints/$(TOP)_func.sdc SLACK_CHECK=$$check SLACK_TABLE=$$table \
				SLACK_REGISTERS="$(SLACK_REGISTERS)" SLACK_FROM="$(SLACK_FROM)" $(PNR_CMD) scripts/register_slack.tcl > $${table%.tsv}.log 2>&1 || \
				{ tail -20 $${table%.tsv}.log; exit 1; }; \
			sed "s|^|$${layout#*:}\t|" $$table >> $(ECO_BUILD)/register_slack.tsv; \
		done; \
	done
	@column -t -s "$$(printf '\t')" $(ECO_BUILD)/register_slack.tsv | cut -c1-120

# Every net on a path from an SRAM output keeps its driver and loads through the ECO
# The check is then run once on a netlist with one new cell input moved onto an SRAM output, and must fail there.
.PHONY: check-eco-sram-paths

check-eco-sram-paths: $(ECO_LAYOUT)/start.v $(ECO_GATE_NETLIST)
	@$(TEST_PYTHON) scripts/check_sram_paths.py $(KIT_SLOW_LIB) $(ECO_LAYOUT)/start.v $(ECO_GATE_NETLIST)
	@echo "sram paths: fault, one new cell input moved onto an SRAM output (tests/faults/sram_load.py)"
	@$(TEST_PYTHON) tests/faults/sram_load.py $(ECO_GATE_NETLIST) $(ECO_GATE_DIR)/fault_sram_load.v
	@if $(TEST_PYTHON) scripts/check_sram_paths.py $(KIT_SLOW_LIB) $(ECO_LAYOUT)/start.v $(ECO_GATE_DIR)/fault_sram_load.v \
		> $(ECO_GATE_DIR)/fault_sram_load.log; then \
		echo "sram paths: FAIL, the check passed a new load on an SRAM path"; exit 1; fi
	@grep "FAIL " $(ECO_GATE_DIR)/fault_sram_load.log
	@echo "sram paths: the check failed on the fault, as it must"

# Picture of the cells that the ECO added, over the routed layout
.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT)/eco_final.odb
	$(LAYOUT_ENV) $(PYTHON_EXE) scripts/eco_picture.py $(ECO_START).def $(ECO_LAYOUT)/eco_final.def $(ECO_LAYOUT)/eco_final.png
