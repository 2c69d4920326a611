# Own checks of release 1.5

# Results of the 1.5 layout
SPEED_LAYOUT_NAME ?= eco_third
SPEED_ODB := $(SPEED_LAYOUT)/$(SPEED_LAYOUT_NAME).odb
SPEED_DEF := $(SPEED_LAYOUT)/$(SPEED_LAYOUT_NAME).def
SPEED_SCAN_LOG := $(SPEED_LAYOUT)/scan_stitch.log
SPEED_GATE_DIR ?= $(SPEED_BUILD)/gate
SPEED_GATE_NETLIST := $(SPEED_GATE_DIR)/$(TOP).v
SPEED_CHAIN_LENGTHS = $$(sed -n 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops.*/+chain\1_length=\2/p' $(SPEED_SCAN_LOG))
SPEED_CHECK_ENV = $(SPEED_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS)

SPEED_FAULT_DIR ?= $(SPEED_BUILD)/faults
SPEED_SPARE_CHECK = $(SPARE_CHECK) --designed

.PHONY: check-speed-floorplan check-speed-floorplan-fault check-speed-slices check-speed-spares check-speed-spares-fault \
	check-speed-scan check-speed-x

# The spare flops are on the chains from the start, so none is left out of the scan counts
# DESIGNED_SPARES in the layout's settings selects that rule of the check.
check-speed-floorplan: $(SPEED_ODB)
	$(SPEED_CHECK_ENV) FLOORPLAN_DEF=$(SPEED_LAYOUT)/floorplan.def CHECKED_DEF=$(SPEED_DEF) \
		$(PNR_CMD) scripts/check_floorplan.tcl

# Scan faults that the floorplan check must catch
# A spare flop taken off its chain with SCD and SCE on its tie passes the 1.2 rule
# as an unused spare when the chain it leaves was one of the longer ones. Under the
# 1.4 rule it must fail the chain coverage, as a logic flop off its chain does.
# The last flop of a chain moved far from its scan output must fail the chain ends.
SPEED_FLOORPLAN_FAULTS ?= scan_flop_off_chain power_spare_flop_off_chain power_chain_end_far
SPEED_OFF_CHAIN_FLOP ?= spare_g05_flop_2
SPEED_FAR_CHAIN ?= 5
SPEED_FAR_FLOP = $$(sed -n 's/^scan stitch: chain $(SPEED_FAR_CHAIN), [0-9]* flops, ends on //p' $(SPEED_SCAN_LOG))

check-speed-floorplan-fault: $(SPEED_ODB)
	@mkdir -p $(SPEED_FAULT_DIR)
	@status=0; \
	for fault in $(SPEED_FLOORPLAN_FAULTS); do \
		copy=$(SPEED_FAULT_DIR)/$$fault.def; \
		log=$(SPEED_FAULT_DIR)/$$fault.log; \
		case $$fault in \
			power_chain_end_far) flop=$(SPEED_FAR_FLOP); item="chain $(SPEED_FAR_CHAIN) ends" ;; \
			*) flop=$(SPEED_OFF_CHAIN_FLOP); item="chain coverage" ;; \
		esac; \
		test -n "$$flop" || { echo "speed floorplan fault: $$fault has no flop to plant on"; status=1; continue; }; \
		echo "speed floorplan fault: $$fault on a copy of $(SPEED_DEF), log in $$log"; \
		$(TEST_PYTHON) tests/faults/$$fault.py $(SPEED_DEF) $$copy "$$flop" || { status=1; continue; }; \
		$(SPEED_CHECK_ENV) FLOORPLAN_DEF=$(SPEED_LAYOUT)/floorplan.def CHECKED_DEF=$$copy \
			$(PNR_CMD) scripts/check_floorplan.tcl > $$log 2>&1; \
		result=$$?; \
		grep "^check floorplan: FAIL\|^check floorplan: .* spare flops" $$log; \
		if [ $$result -ne 0 ] && grep -q "^check floorplan: FAIL  $$item" $$log && grep -q "^check floorplan: FAILED" $$log; then \
			echo "speed floorplan fault: $$fault caught"; \
		else \
			echo "speed floorplan fault: $$fault NOT caught, check exit $$result"; status=1; \
		fi; \
	done; \
	test $$status -eq 0

# Every scripted flop within 5 um of its slot, the data stack's read registers of 1.5 among them
check-speed-slices: $(SPEED_ODB)
	$(TEST_PYTHON) scripts/check_slices.py $(SPEED_LAYOUT)/slices.tsv $(SPEED_DEF)
	$(TEST_PYTHON) scripts/check_slices.py $(SPEED_LAYOUT)/audio_capture.tsv $(SPEED_DEF)
	$(if $(SPEED_OUTPUT_REGISTERS),$(TEST_PYTHON) scripts/check_slices.py $(SPEED_LAYOUT)/output_registers.tsv $(SPEED_DEF))
	$(TEST_PYTHON) scripts/check_slices.py $(SPEED_LAYOUT)/data_capture.tsv $(SPEED_DEF)

$(SPEED_GATE_DIR)/netlist.sha: $(SPEED_ODB) speed_inputs
	$(call speed_stamp,$(SPEED_ODB) scripts/write_netlist.tcl,)

$(SPEED_GATE_NETLIST): $(SPEED_GATE_DIR)/netlist.sha
	@mkdir -p $(@D)
	@$(SPEED_CHECK_ENV) CHECKED_DB=$(SPEED_ODB) NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(SPEED_GATE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(SPEED_GATE_DIR)/netlist.log; exit 1; }
	@grep "^netlist:" $(SPEED_GATE_DIR)/netlist.log

# Spare check against the plan, on the layout and its netlist
check-speed-spares: $(SPEED_ODB) $(SPEED_GATE_NETLIST)
	$(SPEED_SPARE_CHECK) --def $(SPEED_DEF) --netlist $(SPEED_GATE_NETLIST)

# Run a spare fault on copies of the layout and netlist and require the named failure
# Only the failing lines that the check of the layout itself did not print are shown.
# Arguments: fault script, its last arguments, name of the copies, failing item
define speed_spare_fault
	echo "spare fault: $(1) $(2)"; \
	$(TEST_PYTHON) tests/faults/$(1).py $(SPEED_DEF) $(SPEED_GATE_NETLIST) \
		$(SPEED_FAULT_DIR)/$(3).def $(SPEED_FAULT_DIR)/$(3).v $(2) || status=1; \
	$(SPEED_SPARE_CHECK) --def $(SPEED_FAULT_DIR)/$(3).def --netlist $(SPEED_FAULT_DIR)/$(3).v > $(SPEED_FAULT_DIR)/$(3).log 2>&1; \
	result=$$?; \
	grep "FAIL" $(SPEED_FAULT_DIR)/$(3).log | grep -vxF -f $(SPEED_FAULT_DIR)/layout_failures.txt; \
	if [ $$result -eq 1 ] && grep -q "^check spares: FAIL  $(4):" $(SPEED_FAULT_DIR)/$(3).log; then \
		echo "spare fault: $(3) caught"; \
	else \
		echo "spare fault: $(3) NOT caught, check exit $$result"; status=1; \
	fi;
endef

# Spare faults that the check must catch, as in 1.4
# A spare flop's Q must drive the next scan input alone, and a core_clk spare
# flop on the bus domain's reset must fail.
SPEED_LOADED_FLOP ?= spare_g05_flop_1
SPEED_RESET_FLOP ?= spare_g05_flop_2

check-speed-spares-fault: $(SPEED_ODB) $(SPEED_GATE_NETLIST)
	@mkdir -p $(SPEED_FAULT_DIR)
	@status=0; \
	echo "check spares: $(SPEED_DEF) and $(SPEED_GATE_NETLIST), log in $(SPEED_FAULT_DIR)/layout.log"; \
	$(SPEED_SPARE_CHECK) --def $(SPEED_DEF) --netlist $(SPEED_GATE_NETLIST) > $(SPEED_FAULT_DIR)/layout.log 2>&1 || status=1; \
	tail -1 $(SPEED_FAULT_DIR)/layout.log; \
	grep "FAIL" $(SPEED_FAULT_DIR)/layout.log > $(SPEED_FAULT_DIR)/layout_failures.txt; \
	$(call speed_spare_fault,power_spare_flop_q_loaded,$(SPEED_LOADED_FLOP),q_loaded,spare flops on scan chains) \
	$(call speed_spare_fault,power_spare_flop_reset_moved,$(SPEED_RESET_FLOP) fabric_rst_n,reset_moved,spare flop resets) \
	test $$status -eq 0

# Flush the chains with the lengths that the stitch wrote, spare flops included
check-speed-scan: $(SPEED_GATE_NETLIST) $(SPEED_DESIGN)
	$(call eco_simulation,scan flush,$(SPEED_GATE_DIR)/scan_flush.log,lengths=$(SPEED_CHAIN_LENGTHS); \
		test -n "$$lengths" || { echo "scan flush: no chain in $(SPEED_SCAN_LOG)"; exit 1; }; \
		$(call gate_sim,scan_flush_tb,$(SPEED_GATE_NETLIST) $(SPEED_SOURCE)/tb/scan_flush_tb.sv $$lengths))

check-speed-x: $(SPEED_GATE_NETLIST) $(SPEED_DESIGN)
	$(call eco_simulation,reset x,$(SPEED_GATE_DIR)/reset_x.log,$(call gate_sim,reset_x_tb,$(SPEED_GATE_NETLIST) $(SPEED_SOURCE)/tb/reset_x_tb.sv))
