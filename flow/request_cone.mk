# Request cone of the bus bridge

REQUEST_CONE_DIR := build/request_cone
REQUEST_CONE_NETLIST ?= $(POWER_NETLIST)
REQUEST_CONE_TOP ?= $(TOP)
REQUEST_CONE_LOG ?= $(REQUEST_CONE_DIR)/check.log
REQUEST_CONE_FAULT_NETLIST ?= $(POWER_NETLIST)
REQUEST_CONE_FAULT_TOP ?= $(TOP)
REQUEST_CONE_FAULT_LOG ?= $(REQUEST_CONE_DIR)/fault.log

# Session of the check for a netlist and its top, with the 2.0 instruction banks for dsp_core_2k
request_cone_run = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	RESULTS_DIR=$(REQUEST_CONE_DIR) PNR_THREADS=$(PNR_THREADS) \
	DERIVATIVE_LAYOUT=$(if $(filter $(DERIV_TOP),$(2)),1,0) CHECKED_NETLIST=$(1) CHECKED_TOP=$(2) \
	$(PNR_CMD) scripts/check_request_cone.tcl > $(3) 2>&1

.PHONY: check-request-cone check-request-cone-fault

check-request-cone: $(REQUEST_CONE_NETLIST)
	@mkdir -p $(REQUEST_CONE_DIR) $(dir $(REQUEST_CONE_LOG))
	@echo "request cone: log in $(REQUEST_CONE_LOG)"
	@$(call request_cone_run,$(REQUEST_CONE_NETLIST),$(REQUEST_CONE_TOP),$(REQUEST_CONE_LOG)); \
	status=$$?; \
	grep "^request cone:" $(REQUEST_CONE_LOG) || tail -20 $(REQUEST_CONE_LOG); \
	test $$status -eq 0 && test "$$(grep '^request cone:' $(REQUEST_CONE_LOG) | tail -n 1)" = "request cone: PASS" || \
		{ echo "request cone: FAILED, exit status $$status"; exit 1; }

# A netlist of a release before the fix must fail on the phase and ownership flops
# A failure for any other reason, such as a netlist that does not link, does not count.
check-request-cone-fault: $(REQUEST_CONE_FAULT_NETLIST)
	@mkdir -p $(REQUEST_CONE_DIR) $(dir $(REQUEST_CONE_FAULT_LOG))
	@echo "request cone fault: $(REQUEST_CONE_FAULT_NETLIST) must fail, log in $(REQUEST_CONE_FAULT_LOG)"
	@$(call request_cone_run,$(REQUEST_CONE_FAULT_NETLIST),$(REQUEST_CONE_FAULT_TOP),$(REQUEST_CONE_FAULT_LOG)); \
	status=$$?; \
	grep "^request cone:" $(REQUEST_CONE_FAULT_LOG) || tail -20 $(REQUEST_CONE_FAULT_LOG); \
	last=$$(grep '^request cone:' $(REQUEST_CONE_FAULT_LOG) | tail -n 1); \
	if test $$status -ne 0 && echo "$$last" | grep -qx 'request cone: FAIL [1-9][0-9]* asynchronously reset startpoints' && \
		grep -q '^request cone:   asynchronously reset: u_bridge[./]phase_q' $(REQUEST_CONE_FAULT_LOG) && \
		grep -q '^request cone:   asynchronously reset: u_bridge[./]owned_q' $(REQUEST_CONE_FAULT_LOG); then \
		echo "request cone fault: PASS, the check fails on the netlist before the fix"; \
	else \
		echo "request cone fault: FAILED, the check did not fail on the phase and ownership flops (exit status $$status)"; exit 1; \
	fi
