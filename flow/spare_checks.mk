# Spare cell checks of release 1.2

SPARE_LEF_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
SPARE_CHECK = $(TEST_PYTHON) scripts/check_spares.py --plan $(SPARE_PLAN) --lef $(SPARE_LEF_FILES)
SPARE_FAULT_DIR ?= $(SPARE_BUILD)/faults

.PHONY: check-spare-floorplan-fault check-spares

# Scan faults that the floorplan check must catch
# A logic flop with SCD and SCE on a tie is off its chain but still counted,
# because only spare_* cells are left out. A spare flop whose SCE is on scan_en
# is counted too. Both must fail the chain coverage.
SPARE_FLOORPLAN_FAULTS ?= scan_flop_off_chain spare_flop_scan_enable

check-spare-floorplan-fault: $(SPARE_ODB)
	@mkdir -p $(SPARE_FAULT_DIR)
	@status=0; \
	for fault in $(SPARE_FLOORPLAN_FAULTS); do \
		copy=$(SPARE_FAULT_DIR)/$$fault.def; \
		log=$(SPARE_FAULT_DIR)/$$fault.log; \
		echo "spare floorplan fault: $$fault on a copy of $(SPARE_DEF), log in $$log"; \
		$(TEST_PYTHON) tests/faults/$$fault.py $(SPARE_DEF) $$copy || { status=1; continue; }; \
		$(LAYOUT_ENV) FLOORPLAN_DEF=$(SPARE_BASE_DIR)/floorplan.def CHECKED_DEF=$$copy \
			$(PNR_CMD) scripts/check_floorplan.tcl > $$log 2>&1; \
		result=$$?; \
		grep "^check floorplan: FAIL\|^check floorplan: .* spare flops" $$log; \
		if [ $$result -ne 0 ] && grep -q "^check floorplan: FAIL  chain coverage" $$log && grep -q "^check floorplan: FAILED" $$log; then \
			echo "spare floorplan fault: $$fault caught"; \
		else \
			echo "spare floorplan fault: $$fault NOT caught, check exit $$result"; status=1; \
		fi; \
	done; \
	test $$status -eq 0

# Spare check, then the faults that it must catch
# Each fault run shows only the failing lines that the check of the layout itself
# did not print.
SPARE_DELETED_GROUP ?= g05
SPARE_LOADED_GATE ?= spare_g05_nand2_1

check-spares: $(SPARE_ODB) $(SPARE_GATE_NETLIST)
	@mkdir -p $(SPARE_FAULT_DIR)
	@status=0; \
	echo "check spares: $(SPARE_DEF) and $(SPARE_GATE_NETLIST), log in $(SPARE_FAULT_DIR)/layout.log"; \
	$(SPARE_CHECK) --def $(SPARE_DEF) --netlist $(SPARE_GATE_NETLIST) > $(SPARE_FAULT_DIR)/layout.log 2>&1 || status=1; \
	cat $(SPARE_FAULT_DIR)/layout.log; \
	grep "FAIL" $(SPARE_FAULT_DIR)/layout.log > $(SPARE_FAULT_DIR)/layout_failures.txt; \
	echo "spare fault: group $(SPARE_DELETED_GROUP) deleted"; \
	$(TEST_PYTHON) tests/faults/spare_group_deleted.py $(SPARE_DEF) $(SPARE_GATE_NETLIST) \
		$(SPARE_FAULT_DIR)/group_deleted.def $(SPARE_FAULT_DIR)/group_deleted.v $(SPARE_DELETED_GROUP) || status=1; \
	$(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/group_deleted.def --netlist $(SPARE_FAULT_DIR)/group_deleted.v \
		> $(SPARE_FAULT_DIR)/group_deleted.log 2>&1; \
	result=$$?; \
	grep "FAIL" $(SPARE_FAULT_DIR)/group_deleted.log | grep -vxF -f $(SPARE_FAULT_DIR)/layout_failures.txt; \
	if [ $$result -eq 1 ] && grep -q "^check spares: FAIL  group $(SPARE_DELETED_GROUP) content" $(SPARE_FAULT_DIR)/group_deleted.log; then \
		echo "spare fault: group deleted caught"; \
	else \
		echo "spare fault: group deleted NOT caught, check exit $$result"; status=1; \
	fi; \
	echo "spare fault: $(SPARE_LOADED_GATE) output loaded"; \
	$(TEST_PYTHON) tests/faults/spare_output_loaded.py $(SPARE_DEF) $(SPARE_GATE_NETLIST) \
		$(SPARE_FAULT_DIR)/output_loaded.def $(SPARE_FAULT_DIR)/output_loaded.v $(SPARE_LOADED_GATE) || status=1; \
	$(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/output_loaded.def --netlist $(SPARE_FAULT_DIR)/output_loaded.v \
		> $(SPARE_FAULT_DIR)/output_loaded.log 2>&1; \
	result=$$?; \
	grep "FAIL" $(SPARE_FAULT_DIR)/output_loaded.log | grep -vxF -f $(SPARE_FAULT_DIR)/layout_failures.txt; \
	if [ $$result -eq 1 ] && grep -q "^check spares: FAIL  spare outputs unloaded" $(SPARE_FAULT_DIR)/output_loaded.log; then \
		echo "spare fault: output loaded caught"; \
	else \
		echo "spare fault: output loaded NOT caught, check exit $$result"; status=1; \
	fi; \
	test $$status -eq 0
