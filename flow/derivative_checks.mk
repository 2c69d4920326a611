# Own checks of release 2.0

# Results of the 2.0 layout
DERIV_LAYOUT_NAME ?= eco_third
DERIV_ODB = $(DERIV_LAYOUT)/$(DERIV_LAYOUT_NAME).odb
DERIV_DEF = $(DERIV_LAYOUT)/$(DERIV_LAYOUT_NAME).def
DERIV_SCAN_LOG = $(DERIV_LAYOUT)/scan_stitch.log
DERIV_GATE_DIR ?= $(DERIV_BUILD)/gate
DERIV_GATE_NETLIST = $(DERIV_GATE_DIR)/$(DERIV_TOP).v
DERIV_CHAIN_LENGTHS = $$(sed -n 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops.*/+chain\1_length=\2/p' $(DERIV_SCAN_LOG))
DERIV_FAULT_DIR ?= $(DERIV_BUILD)/faults
DERIV_SPARE_PLAN ?= flow/spare_plan_2k.txt

# Chain-end bounds of the floorplan check
# The core chains end beside the lower data bank as in 1.4: the data stack, the
# width and the scan pins on the south edge are those of 1.4, so the 350 um bound
# holds. Chain 7 keeps the 1.4 bound until the specification's scan section
# derives one for the 2.0 floorplan.
DERIV_CHAIN_END_BOUNDS ?= 350 815
DERIV_CHECK_ENV = $(DERIV_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS) CHAIN_END_BOUNDS="$(DERIV_CHAIN_END_BOUNDS)"

.PHONY: check-derivative-floorplan check-derivative-floorplan-fault check-derivative-slices check-derivative-slices-fault \
	check-derivative-spares check-derivative-spares-fault check-derivative-scan check-derivative-scan-fault \
	check-derivative-x check-derivative-x-fault

# Floorplan and scan rules, on the routed layout or, with DERIV_LAYOUT_NAME=detail_place, the placed one
check-derivative-floorplan: $(DERIV_ODB)
	$(DERIV_CHECK_ENV) FLOORPLAN_DEF=$(DERIV_LAYOUT)/floorplan.def CHECKED_DEF=$(DERIV_DEF) \
		$(PNR_CMD) scripts/check_floorplan.tcl

# Scan faults that the floorplan check must catch
# The flops are taken from the 2.0 plan and the stitch log, so that a new plan
# or a new stitch needs no new names here.
DERIV_FLOORPLAN_FAULTS ?= scan_flop_off_chain power_spare_flop_off_chain derivative_chain_end_far
DERIV_OFF_CHAIN_FLOP = $$(awk '$$1 == "group" && $$6 == "core_clk" && $$7 >= 2 { print "spare_" $$2 "_flop_2"; exit }' $(DERIV_SPARE_PLAN))
DERIV_FAR_CHAIN ?= 5
DERIV_FAR_FLOP = $$(sed -n 's/^scan stitch: chain $(DERIV_FAR_CHAIN), [0-9]* flops, ends on //p' $(DERIV_SCAN_LOG))

check-derivative-floorplan-fault: $(DERIV_ODB)
	@mkdir -p $(DERIV_FAULT_DIR)
	@status=0; \
	for fault in $(DERIV_FLOORPLAN_FAULTS); do \
		copy=$(DERIV_FAULT_DIR)/$$fault.def; \
		log=$(DERIV_FAULT_DIR)/$$fault.log; \
		case $$fault in \
			derivative_chain_end_far) flop=$(DERIV_FAR_FLOP); item="chain $(DERIV_FAR_CHAIN) ends" ;; \
			*) flop=$(DERIV_OFF_CHAIN_FLOP); item="chain coverage" ;; \
		esac; \
		test -n "$$flop" || { echo "derivative floorplan fault: $$fault has no flop to plant on"; status=1; continue; }; \
		echo "derivative floorplan fault: $$fault on $$flop in a copy of $(DERIV_DEF), log in $$log"; \
		$(TEST_PYTHON) tests/faults/$$fault.py $(DERIV_DEF) $$copy "$$flop" || { status=1; continue; }; \
		$(DERIV_CHECK_ENV) FLOORPLAN_DEF=$(DERIV_LAYOUT)/floorplan.def CHECKED_DEF=$$copy \
			$(PNR_CMD) scripts/check_floorplan.tcl > $$log 2>&1; \
		result=$$?; \
		grep "^check floorplan: FAIL\|^check floorplan: .* spare flops" $$log; \
		if [ $$result -ne 0 ] && grep -q "^check floorplan: FAIL  $$item" $$log && grep -q "^check floorplan: FAILED" $$log; then \
			echo "derivative floorplan fault: $$fault caught"; \
		else \
			echo "derivative floorplan fault: $$fault NOT caught, check exit $$result"; status=1; \
		fi; \
	done; \
	test $$status -eq 0

# Every scripted flop within 5 um of its slot, in all 64 slices
DERIV_SLICE_COUNT ?= 64

check-derivative-slices: $(DERIV_ODB)
	$(TEST_PYTHON) scripts/check_slices.py --slices $(DERIV_SLICE_COUNT) $(DERIV_LAYOUT)/slices.tsv $(DERIV_DEF)
	$(TEST_PYTHON) scripts/check_slices.py $(DERIV_LAYOUT)/audio_capture.tsv $(DERIV_DEF)

# Slice fault: the first flop of the table moved 6 um off its slot
check-derivative-slices-fault: $(DERIV_ODB)
	@mkdir -p $(DERIV_FAULT_DIR)
	@$(TEST_PYTHON) tests/faults/derivative_slice_flop_moved.py $(DERIV_DEF) $(DERIV_FAULT_DIR)/slice_moved.def \
		$(DERIV_LAYOUT)/slices.tsv 6
	@if $(TEST_PYTHON) scripts/check_slices.py --slices $(DERIV_SLICE_COUNT) $(DERIV_LAYOUT)/slices.tsv \
		$(DERIV_FAULT_DIR)/slice_moved.def > $(DERIV_FAULT_DIR)/slice_moved.log 2>&1; then \
		echo "derivative slices fault: NOT caught, the check passed a flop 6 um off its slot"; exit 1; fi
	@grep "FAIL" $(DERIV_FAULT_DIR)/slice_moved.log
	@echo "derivative slices fault: caught"

# Gate netlist of the checked layout
$(DERIV_GATE_DIR)/netlist.sha: $(DERIV_ODB) FORCE
	$(call content_stamp,$(DERIV_ODB) scripts/write_netlist.tcl)

$(DERIV_GATE_NETLIST): $(DERIV_GATE_DIR)/netlist.sha
	@mkdir -p $(@D)
	@$(DERIV_CHECK_ENV) CHECKED_DB=$(DERIV_ODB) NETLIST_OUT=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(DERIV_GATE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(DERIV_GATE_DIR)/netlist.log; exit 1; }
	@grep "^netlist:" $(DERIV_GATE_DIR)/netlist.log

# Spare check against the 2.0 plan, on the layout and its netlist
DERIV_SPARE_CHECK = $(TEST_PYTHON) scripts/check_spares.py --plan $(DERIV_SPARE_PLAN) --lef $(SPARE_LEF_FILES) --designed

check-derivative-spares: $(DERIV_ODB) $(DERIV_GATE_NETLIST)
	$(DERIV_SPARE_CHECK) --def $(DERIV_DEF) --netlist $(DERIV_GATE_NETLIST)

# Run a spare fault on copies of the layout and netlist and require the named failure
# Only the failing lines that the check of the layout itself did not print are shown.
# Arguments: fault script, its last arguments, name of the copies, failing item
define derivative_spare_fault
	echo "derivative spare fault: $(1) $(2)"; \
	$(TEST_PYTHON) tests/faults/$(1).py $(DERIV_DEF) $(DERIV_GATE_NETLIST) \
		$(DERIV_FAULT_DIR)/$(3).def $(DERIV_FAULT_DIR)/$(3).v $(2) || status=1; \
	$(DERIV_SPARE_CHECK) --def $(DERIV_FAULT_DIR)/$(3).def --netlist $(DERIV_FAULT_DIR)/$(3).v > $(DERIV_FAULT_DIR)/$(3).log 2>&1; \
	result=$$?; \
	grep "FAIL" $(DERIV_FAULT_DIR)/$(3).log | grep -vxF -f $(DERIV_FAULT_DIR)/layout_failures.txt; \
	if [ $$result -eq 1 ] && grep -q "^check spares: FAIL  $(4):" $(DERIV_FAULT_DIR)/$(3).log; then \
		echo "derivative spare fault: $(3) caught"; \
	else \
		echo "derivative spare fault: $(3) NOT caught, check exit $$result"; status=1; \
	fi;
endef

# Spare faults that the check must catch, on flops of the first core_clk group with two or more
DERIV_LOADED_FLOP = $$(awk '$$1 == "group" && $$6 == "core_clk" && $$7 >= 2 { print "spare_" $$2 "_flop_1"; exit }' $(DERIV_SPARE_PLAN))

check-derivative-spares-fault: $(DERIV_ODB) $(DERIV_GATE_NETLIST)
	@mkdir -p $(DERIV_FAULT_DIR)
	@status=0; \
	echo "check spares: $(DERIV_DEF) and $(DERIV_GATE_NETLIST), log in $(DERIV_FAULT_DIR)/layout.log"; \
	$(DERIV_SPARE_CHECK) --def $(DERIV_DEF) --netlist $(DERIV_GATE_NETLIST) > $(DERIV_FAULT_DIR)/layout.log 2>&1 || status=1; \
	tail -1 $(DERIV_FAULT_DIR)/layout.log; \
	grep "FAIL" $(DERIV_FAULT_DIR)/layout.log > $(DERIV_FAULT_DIR)/layout_failures.txt; \
	loaded=$(DERIV_LOADED_FLOP); moved=$(DERIV_OFF_CHAIN_FLOP); \
	test -n "$$loaded" && test -n "$$moved" || { echo "derivative spare fault: no core_clk group of two flops in $(DERIV_SPARE_PLAN)"; exit 1; }; \
	$(call derivative_spare_fault,power_spare_flop_q_loaded,$$loaded,q_loaded,spare flops on scan chains) \
	$(call derivative_spare_fault,power_spare_flop_reset_moved,$$moved fabric_rst_n,reset_moved,spare flop resets) \
	test $$status -eq 0

# Flush all eight chains with the lengths that the stitch wrote, with the testbench of the 2.0 copy
check-derivative-scan: $(DERIV_GATE_NETLIST) $(DERIV_DESIGN)
	$(call eco_simulation,scan flush,$(DERIV_GATE_DIR)/scan_flush.log,lengths=$(DERIV_CHAIN_LENGTHS); \
		test $$(echo "$$lengths" | wc -w) -eq 8 || { echo "scan flush: $$(echo $$lengths | wc -w) chains in $(DERIV_SCAN_LOG) where 8 are expected"; exit 1; }; \
		$(call gate_sim,scan_flush_tb,$(DERIV_GATE_NETLIST) $(DERIV_SOURCE)/tb/scan_flush_tb.sv $$lengths))

check-derivative-x: $(DERIV_GATE_NETLIST) $(DERIV_DESIGN)
	$(call eco_simulation,reset x,$(DERIV_GATE_DIR)/reset_x.log,$(call gate_sim,reset_x_tb,$(DERIV_GATE_NETLIST) $(DERIV_SOURCE)/tb/reset_x_tb.sv))

# Gate-level faults that the flush and the reset check must catch
# The last flop of chain 5 takes its scan input from a tie, and the irq port is
# cut off its driver.
check-derivative-scan-fault: $(DERIV_GATE_NETLIST) $(DERIV_DESIGN)
	@mkdir -p $(DERIV_FAULT_DIR)
	@$(TEST_PYTHON) tests/faults/derivative_scan_input_tied.py $(DERIV_GATE_NETLIST) $(DERIV_FAULT_DIR)/scan_input_tied.v "$(DERIV_FAR_FLOP)"
	@lengths=$(DERIV_CHAIN_LENGTHS); \
	echo "derivative scan fault: flush of $(DERIV_FAULT_DIR)/scan_input_tied.v, log in $(DERIV_FAULT_DIR)/scan_input_tied.log"; \
	$(call gate_sim,scan_flush_tb,$(DERIV_FAULT_DIR)/scan_input_tied.v $(DERIV_SOURCE)/tb/scan_flush_tb.sv $$lengths) \
		> $(DERIV_FAULT_DIR)/scan_input_tied.log 2>&1; \
	result=$$?; \
	grep "^scan flush:" $(DERIV_FAULT_DIR)/scan_input_tied.log | grep -v " 0 of "; \
	if [ $$result -ne 0 ] || [ "$$(grep '^scan flush:' $(DERIV_FAULT_DIR)/scan_input_tied.log | tail -n 1)" != "scan flush: PASS" ]; then \
		echo "derivative scan fault: caught"; \
	else \
		echo "derivative scan fault: NOT caught, simulator exit $$result"; exit 1; \
	fi

check-derivative-x-fault: $(DERIV_GATE_NETLIST) $(DERIV_DESIGN)
	@mkdir -p $(DERIV_FAULT_DIR)
	@$(TEST_PYTHON) tests/faults/derivative_output_cut.py $(DERIV_GATE_NETLIST) $(DERIV_FAULT_DIR)/output_cut.v irq
	@echo "derivative reset x fault: $(DERIV_FAULT_DIR)/output_cut.v, log in $(DERIV_FAULT_DIR)/output_cut.log"; \
	$(call gate_sim,reset_x_tb,$(DERIV_FAULT_DIR)/output_cut.v $(DERIV_SOURCE)/tb/reset_x_tb.sv) > $(DERIV_FAULT_DIR)/output_cut.log 2>&1; \
	result=$$?; \
	grep -m 3 "^reset x: .* is " $(DERIV_FAULT_DIR)/output_cut.log; \
	grep "^reset x: [0-9]* unknown\|^reset x: FAIL" $(DERIV_FAULT_DIR)/output_cut.log; \
	if [ $$result -ne 0 ] || [ "$$(grep '^reset x:' $(DERIV_FAULT_DIR)/output_cut.log | tail -n 1)" != "reset x: PASS" ]; then \
		echo "derivative reset x fault: caught"; \
	else \
		echo "derivative reset x fault: NOT caught, simulator exit $$result"; exit 1; \
	fi

# Crossing fault: the 1.3 fault that clears the stream synchronizer on the fabric reset, on a copy of the 2.0 sources
# The fault file adds a patch, which is then applied to the copy.
DERIV_CROSSING_FAULT ?= metal_stream_sync_bus_reset
DERIV_CROSSING_COPY = $(DERIV_FAULT_DIR)/crossing

.PHONY: check-derivative-crossing-fault

check-derivative-crossing-fault: $(DERIV_DESIGN)
	@rm -rf $(DERIV_CROSSING_COPY)
	@mkdir -p $(DERIV_CROSSING_COPY)/fault
	@patch -s -p1 -d $(DERIV_CROSSING_COPY)/fault < tests/faults/$(DERIV_CROSSING_FAULT).patch
	@cp -r $(DERIV_SOURCE) $(DERIV_CROSSING_COPY)/src
	@for patch in $$(find $(DERIV_CROSSING_COPY)/fault -name '*.patch'); do \
		echo "derivative crossing fault: applying $(DERIV_CROSSING_FAULT) ($$(head -1 $$patch))"; \
		patch -s -p1 -d $(DERIV_CROSSING_COPY)/src < $$patch || exit 1; \
	done
	@echo "derivative crossing fault: crossing testbench on $(DERIV_CROSSING_COPY)/src, log in $(DERIV_CROSSING_COPY)/crossing.log"; \
	$(SIM_CMD) --top crossing_tb $(patsubst $(DERIV_SOURCE)/%,$(DERIV_CROSSING_COPY)/src/%,$(DERIV_RTL_FILES)) \
		$(DERIV_CROSSING_COPY)/src/tb/crossing_tb.sv > $(DERIV_CROSSING_COPY)/crossing.log 2>&1; \
	result=$$?; \
	grep "^crossing: .*FAIL" $(DERIV_CROSSING_COPY)/crossing.log; \
	if [ $$result -ne 0 ] || [ "$$(grep '^crossing:' $(DERIV_CROSSING_COPY)/crossing.log | tail -n 1)" != "crossing: PASS" ]; then \
		echo "derivative crossing fault: caught"; \
	else \
		echo "derivative crossing fault: NOT caught, simulator exit $$result"; exit 1; \
	fi

# Starting density of each region at the first placement, read as cell area over row area
.PHONY: derivative-region-density
DENSITY_STAGE ?= global_place

derivative-region-density: $(DERIV_LAYOUT)/$(DENSITY_STAGE).odb
	@$(DERIV_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS) DENSITY_STAGE=$(DENSITY_STAGE) $(PNR_CMD) scripts/region_density.tcl \
		> $(DERIV_LAYOUT)/region_density_$(DENSITY_STAGE).log 2>&1 || \
		{ grep "^region density: FAIL" $(DERIV_LAYOUT)/region_density_$(DENSITY_STAGE).log || tail -20 $(DERIV_LAYOUT)/region_density_$(DENSITY_STAGE).log; exit 1; }
	@grep "^regions:\|^region density:" $(DERIV_LAYOUT)/region_density_$(DENSITY_STAGE).log
