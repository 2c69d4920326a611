# Spare cell and scan checks of release 1.3

METAL_SPARE_CHECK = $(SPARE_CHECK) --used $(METAL_USED_SPARES) --nets $(METAL_NET_LABELS)
METAL_FAULT_DIR ?= $(METAL_BUILD)/faults

.PHONY: check-metal-floorplan-fault check-metal-spares

# Scan faults that the floorplan check must catch
# A used spare flop taken off its chain, with the chain closed past it and its SCD
# and SCE on a tie, would pass as an unused spare, so it must fail the chain coverage
# and the chain that the table gives. A logic flop off its chain must fail as in 1.2.
METAL_FLOORPLAN_FAULTS ?= scan_flop_off_chain metal_flop_off_chain

check-metal-floorplan-fault: $(METAL_ODB)
	@mkdir -p $(METAL_FAULT_DIR)
	@status=0; \
	for fault in $(METAL_FLOORPLAN_FAULTS); do \
		copy=$(METAL_FAULT_DIR)/$$fault.def; \
		log=$(METAL_FAULT_DIR)/$$fault.log; \
		echo "metal floorplan fault: $$fault on a copy of $(METAL_DEF), log in $$log"; \
		$(TEST_PYTHON) tests/faults/$$fault.py $(METAL_DEF) $$copy $(METAL_USED_SPARES) || { status=1; continue; }; \
		$(LAYOUT_ENV) FLOORPLAN_DEF=$(METAL_BASE_DIR)/floorplan.def CHECKED_DEF=$$copy USED_SPARES=$(METAL_USED_SPARES) \
			$(PNR_CMD) scripts/check_floorplan.tcl > $$log 2>&1; \
		result=$$?; \
		grep "^check floorplan: FAIL\|^check floorplan: .* spare flops" $$log; \
		if [ $$result -ne 0 ] && grep -q "^check floorplan: FAIL  chain coverage" $$log && grep -q "^check floorplan: FAILED" $$log; then \
			echo "metal floorplan fault: $$fault caught"; \
		else \
			echo "metal floorplan fault: $$fault NOT caught, check exit $$result"; status=1; \
		fi; \
	done; \
	test $$status -eq 0

# Spare check against the used-spare table, then the fault that it must catch
# The fault puts an input of a spare gate that the table does not name on a logic
# net. Its run shows only the failing lines that the check of the layout itself
# did not print.
check-metal-spares: $(METAL_ODB) $(METAL_GATE_NETLIST)
	@mkdir -p $(METAL_FAULT_DIR)
	@status=0; \
	echo "check spares: $(METAL_DEF) and $(METAL_GATE_NETLIST) against $(METAL_USED_SPARES), log in $(METAL_FAULT_DIR)/layout.log"; \
	$(METAL_SPARE_CHECK) --def $(METAL_DEF) --netlist $(METAL_GATE_NETLIST) > $(METAL_FAULT_DIR)/layout.log 2>&1 || status=1; \
	cat $(METAL_FAULT_DIR)/layout.log; \
	grep "FAIL" $(METAL_FAULT_DIR)/layout.log > $(METAL_FAULT_DIR)/layout_failures.txt; \
	echo "spare fault: a spare gate used without a line in $(METAL_USED_SPARES)"; \
	$(TEST_PYTHON) tests/faults/spare_used_unlisted.py $(METAL_DEF) $(METAL_GATE_NETLIST) \
		$(METAL_FAULT_DIR)/used_unlisted.def $(METAL_FAULT_DIR)/used_unlisted.v $(METAL_USED_SPARES) || status=1; \
	$(METAL_SPARE_CHECK) --def $(METAL_FAULT_DIR)/used_unlisted.def --netlist $(METAL_FAULT_DIR)/used_unlisted.v \
		> $(METAL_FAULT_DIR)/used_unlisted.log 2>&1; \
	result=$$?; \
	grep "FAIL" $(METAL_FAULT_DIR)/used_unlisted.log | grep -vxF -f $(METAL_FAULT_DIR)/layout_failures.txt; \
	if [ $$result -eq 1 ] && grep -q "^check spares: FAIL  unused spare inputs tied" $(METAL_FAULT_DIR)/used_unlisted.log; then \
		echo "spare fault: unlisted spare caught"; \
	else \
		echo "spare fault: unlisted spare NOT caught, check exit $$result"; status=1; \
	fi; \
	test $$status -eq 0
