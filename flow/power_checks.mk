# Own checks of release 1.4

# Results of the 1.4 layout
POWER_LAYOUT_NAME ?= eco_third
POWER_ODB := $(POWER_LAYOUT)/$(POWER_LAYOUT_NAME).odb
POWER_DEF := $(POWER_LAYOUT)/$(POWER_LAYOUT_NAME).def
POWER_SCAN_LOG := $(POWER_LAYOUT)/scan_stitch.log
POWER_GATE_DIR ?= $(POWER_BUILD)/gate
POWER_GATE_NETLIST := $(POWER_GATE_DIR)/$(TOP).v
POWER_CHAIN_LENGTHS = $$(sed -n 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops.*/+chain\1_length=\2/p' $(POWER_SCAN_LOG))
POWER_CHECK_ENV = $(POWER_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS)

POWER_FAULT_DIR ?= $(POWER_BUILD)/faults
POWER_SPARE_CHECK = $(SPARE_CHECK) --designed

.PHONY: check-power-floorplan check-power-floorplan-fault check-power-slices check-power-spares check-power-spares-fault \
	check-power-scan check-power-x

# The spare flops are on the chains from the start, so none is left out of the scan counts
# DESIGNED_SPARES in the layout's settings selects that rule of the check.
check-power-floorplan: $(POWER_ODB)
	$(POWER_CHECK_ENV) FLOORPLAN_DEF=$(POWER_LAYOUT)/floorplan.def CHECKED_DEF=$(POWER_DEF) \
		$(PNR_CMD) scripts/check_floorplan.tcl

# Scan faults that the floorplan check must catch
# A spare flop taken off its chain with SCD and SCE on its tie passes the 1.2 rule
# as an unused spare when the chain it leaves was one of the longer ones. Under the
# 1.4 rule it must fail the chain coverage, as a logic flop off its chain does.
# The last flop of a chain moved far from its scan output must fail the chain ends.
POWER_FLOORPLAN_FAULTS ?= scan_flop_off_chain power_spare_flop_off_chain power_chain_end_far
POWER_OFF_CHAIN_FLOP ?= spare_g05_flop_2
POWER_FAR_CHAIN ?= 5
POWER_FAR_FLOP = $$(sed -n 's/^scan stitch: chain $(POWER_FAR_CHAIN), [0-9]* flops, ends on //p' $(POWER_SCAN_LOG))

check-power-floorplan-fault: $(POWER_ODB)
	@mkdir -p $(POWER_FAULT_DIR)
	@status=0; \
	for fault in $(POWER_FLOORPLAN_FAULTS); do \
		copy=$(POWER_FAULT_DIR)/$$fault.def; \
		log=$(POWER_FAULT_DIR)/$$fault.log; \
		case $$fault in \
			power_chain_end_far) flop=$(POWER_FAR_FLOP); item="chain $(POWER_FAR_CHAIN) ends" ;; \
			*) flop=$(POWER_OFF_CHAIN_FLOP); item="chain coverage" ;; \
		esac; \
		test -n "$$flop" || { echo "power floorplan fault: $$fault has no flop to plant on"; status=1; continue; }; \
		echo "power floorplan fault: $$fault on a copy of $(POWER_DEF), log in $$log"; \
		$(TEST_PYTHON) tests/faults/$$fault.py $(POWER_DEF) $$copy "$$flop" || { status=1; continue; }; \
		$(POWER_CHECK_ENV) FLOORPLAN_DEF=$(POWER_LAYOUT)/floorplan.def CHECKED_DEF=$$copy \
			$(PNR_CMD) scripts/check_floorplan.tcl > $$log 2>&1; \
		result=$$?; \
		grep "^check floorplan: FAIL\|^check floorplan: .* spare flops" $$log; \
		if [ $$result -ne 0 ] && grep -q "^check floorplan: FAIL  $$item" $$log && grep -q "^check floorplan: FAILED" $$log; then \
			echo "power floorplan fault: $$fault caught"; \
		else \
			echo "power floorplan fault: $$fault NOT caught, check exit $$result"; status=1; \
		fi; \
	done; \
	test $$status -eq 0

# Every scripted flop within 5 um of its slot, as in release 1.0
check-power-slices: $(POWER_ODB)
	$(TEST_PYTHON) scripts/check_slices.py $(POWER_LAYOUT)/slices.tsv $(POWER_DEF)
	$(TEST_PYTHON) scripts/check_slices.py $(POWER_LAYOUT)/audio_capture.tsv $(POWER_DEF)
	$(if $(POWER_OUTPUT_REGISTERS),$(TEST_PYTHON) scripts/check_slices.py $(POWER_LAYOUT)/output_registers.tsv $(POWER_DEF))

$(POWER_GATE_DIR)/netlist.sha: $(POWER_ODB) power_inputs
	$(call power_stamp,$(POWER_ODB) scripts/write_netlist.tcl,)

$(POWER_GATE_NETLIST): $(POWER_GATE_DIR)/netlist.sha
	@mkdir -p $(@D)
	@$(POWER_CHECK_ENV) CHECKED_DB=$(POWER_ODB) NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(POWER_GATE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(POWER_GATE_DIR)/netlist.log; exit 1; }
	@grep "^netlist:" $(POWER_GATE_DIR)/netlist.log

# Spare check against the plan, on the layout and its netlist
check-power-spares: $(POWER_ODB) $(POWER_GATE_NETLIST)
	$(POWER_SPARE_CHECK) --def $(POWER_DEF) --netlist $(POWER_GATE_NETLIST)

# Run a spare fault on copies of the layout and netlist and require the named failure
# Only the failing lines that the check of the layout itself did not print are shown.
# Arguments: fault script, its last arguments, name of the copies, failing item
define power_spare_fault
	echo "spare fault: $(1) $(2)"; \
	$(TEST_PYTHON) tests/faults/$(1).py $(POWER_DEF) $(POWER_GATE_NETLIST) \
		$(POWER_FAULT_DIR)/$(3).def $(POWER_FAULT_DIR)/$(3).v $(2) || status=1; \
	$(POWER_SPARE_CHECK) --def $(POWER_FAULT_DIR)/$(3).def --netlist $(POWER_FAULT_DIR)/$(3).v > $(POWER_FAULT_DIR)/$(3).log 2>&1; \
	result=$$?; \
	grep "FAIL" $(POWER_FAULT_DIR)/$(3).log | grep -vxF -f $(POWER_FAULT_DIR)/layout_failures.txt; \
	if [ $$result -eq 1 ] && grep -q "^check spares: FAIL  $(4):" $(POWER_FAULT_DIR)/$(3).log; then \
		echo "spare fault: $(3) caught"; \
	else \
		echo "spare fault: $(3) NOT caught, check exit $$result"; status=1; \
	fi;
endef

# Spare faults that the 1.4 check must catch
# A spare flop's Q must drive the next scan input alone, and a core_clk spare
# flop on the bus domain's reset must fail.
POWER_LOADED_FLOP ?= spare_g05_flop_1
POWER_RESET_FLOP ?= spare_g05_flop_2

check-power-spares-fault: $(POWER_ODB) $(POWER_GATE_NETLIST)
	@mkdir -p $(POWER_FAULT_DIR)
	@status=0; \
	echo "check spares: $(POWER_DEF) and $(POWER_GATE_NETLIST), log in $(POWER_FAULT_DIR)/layout.log"; \
	$(POWER_SPARE_CHECK) --def $(POWER_DEF) --netlist $(POWER_GATE_NETLIST) > $(POWER_FAULT_DIR)/layout.log 2>&1 || status=1; \
	tail -1 $(POWER_FAULT_DIR)/layout.log; \
	grep "FAIL" $(POWER_FAULT_DIR)/layout.log > $(POWER_FAULT_DIR)/layout_failures.txt; \
	$(call power_spare_fault,power_spare_flop_q_loaded,$(POWER_LOADED_FLOP),q_loaded,spare flops on scan chains) \
	$(call power_spare_fault,power_spare_flop_reset_moved,$(POWER_RESET_FLOP) fabric_rst_n,reset_moved,spare flop resets) \
	test $$status -eq 0

# Flush the chains with the lengths that the stitch wrote, spare flops included
check-power-scan: $(POWER_GATE_NETLIST) $(POWER_DESIGN)
	$(call eco_simulation,scan flush,$(POWER_GATE_DIR)/scan_flush.log,lengths=$(POWER_CHAIN_LENGTHS); \
		test -n "$$lengths" || { echo "scan flush: no chain in $(POWER_SCAN_LOG)"; exit 1; }; \
		$(call gate_sim,scan_flush_tb,$(POWER_GATE_NETLIST) $(POWER_SOURCE)/tb/scan_flush_tb.sv $$lengths))

check-power-x: $(POWER_GATE_NETLIST) $(POWER_DESIGN)
	$(call eco_simulation,reset x,$(POWER_GATE_DIR)/reset_x.log,$(call gate_sim,reset_x_tb,$(POWER_GATE_NETLIST) $(POWER_SOURCE)/tb/reset_x_tb.sv))
