# Releases 1.4.2, 2.0.1 and 1.5.2, the port fixes of 1.4, 2.0 and 1.5

# Each fixed release is its base release built again with the fix series in fix/
# applied last, in a folder of its own, and its layout ends with the clock slew ECO
# on the routed database (flow/eco_clock.tcl); 1.4.2 and 1.5.2 also fix their stream
# output registers in front of the pins (output_registers in flow/settings.tcl). Its
# targets run those of the base release in a make of their own that names the folder,
# the patches, the configuration and the checks, so fix-layout builds 1.4.2 as
# power-layout builds 1.4.
# The tops' own lines stand in fix/dsp_core and fix/dsp_core_2k. The series are listed
# from the folders here, not from the base releases' variables, because the builds of
# sign-off's planted faults run in a make that inherits the fixed release's overrides.
FIX_PATCHES := $(sort $(wildcard fix/*.patch)) $(sort $(wildcard fix/$(TOP)/*.patch))
DERIV_FIX_PATCHES := $(sort $(wildcard fix/*.patch)) $(sort $(wildcard fix/$(DERIV_TOP)/*.patch))
FIX_BASE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard metal/*.patch)) $(sort $(wildcard power/*.patch))

# Release 1.4.2 (1.4.1 laid out again)
FIX_BUILD := build/fix
FIX_CONFIG := signoff/$(TOP)_fix.toml
FIX_CHECKS := check-power-crossing check-power-floorplan check-power-floorplan-fault check-power-slices check-power-scan \
	check-power-x check-power-views check-power-pins check-power-spares check-power-spares-fault
FIX_ARGS = POWER_BUILD=$(FIX_BUILD) POWER_PATCHES="$(FIX_BASE_PATCHES) $(FIX_PATCHES)" POWER_CONFIG=$(FIX_CONFIG) \
	POWER_FINAL=eco_clock POWER_LAYOUT_NAME=eco_clock POWER_OUTPUT_REGISTERS=1 \
	POWER_WHOLE_DIR=build/signoff/$(TOP)_fix POWER_PINS_REFERENCE=views/1.4/$(TOP).lef \
	POWER_VIEW_HEADER="release 1.4.2, written by make fix-views from the 1.4.2 layout. Do not edit." \
	POWER_CHECKS="$(FIX_CHECKS)" POWER_VIEWS_RECORD=views/1.4.2 POWER_VIEWS_BASE=views/1.4.1/$(TOP)

# Release 2.0.1
# It keeps the outline and pins of 2.0, which flow/derivative_frame.def holds, where 2.0 sized its height to its netlist.
DERIV_FIX_BUILD := build/derivative_fix
DERIV_FRAME := flow/derivative_frame.def
DERIV_FIX_CONFIG := signoff/$(DERIV_TOP)_fix.toml
DERIV_FIX_ARGS = DERIV_BUILD=$(DERIV_FIX_BUILD) DERIV_PATCHES="$(FIX_BASE_PATCHES) $(sort $(wildcard derivative/*.patch)) $(DERIV_FIX_PATCHES)" DERIV_CONFIG=$(DERIV_FIX_CONFIG) \
	DERIV_FINAL=eco_clock DERIV_LAYOUT_NAME=eco_clock DERIV_VIEW_LAYOUT=eco_clock \
	DERIV_OUTLINE=$(DERIV_FRAME) DERIV_WHOLE_DIR=build/signoff/$(DERIV_TOP)_fix \
	DERIV_VIEW_HEADER="release 2.0.1, written by make derivative-fix-views from the 2.0.1 layout. Do not edit." \
	DERIV_VIEWS_RECORD=views/2.0.1 DERIV_VIEWS_BASE=views/2.0/$(DERIV_TOP)

# Release 1.5.2 (1.5.1 laid out again)
# The frame check of 1.5 reads the routed 1.4 layout; 1.5.2 keeps the committed frame as 1.5 does.
SPEED_FIX_BUILD := build/speed_fix
SPEED_FIX_CHECKS := check-speed-crossing check-speed-crossing-125 check-speed-store-grant check-speed-store-grant-fault \
	check-speed-floorplan check-speed-floorplan-fault check-speed-slices check-speed-scan check-speed-x check-speed-views \
	check-speed-pins check-speed-spares check-speed-spares-fault speed-standin
SPEED_FIX_CONFIG := signoff/$(TOP)_125_fix.toml
SPEED_FIX_ARGS = SPEED_BUILD=$(SPEED_FIX_BUILD) SPEED_PATCHES="$(FIX_BASE_PATCHES) $(sort $(wildcard speed/*.patch)) $(FIX_PATCHES)" SPEED_CONFIG=$(SPEED_FIX_CONFIG) \
	SPEED_FINAL=eco_clock SPEED_LAYOUT_NAME=eco_clock SPEED_OUTPUT_REGISTERS=1 \
	SPEED_REGIONS=1 SPEED_WHOLE_DIR=build/signoff/$(TOP)_125_fix SPEED_CHECKS="$(SPEED_FIX_CHECKS)" SPEED_PINS_REFERENCE=views/1.5/$(TOP).lef \
	SPEED_VIEW_HEADER="release 1.5.2, written by make speed-fix-views from the 1.5.2 layout. Do not edit." \
	SPEED_VIEWS_RECORD=views/1.5.2 SPEED_VIEWS_BASE=views/1.5.1/$(TOP)

# Run a target of the base release for the fixed one
.PHONY: fix-% check-fix-power-% derivative-fix-% check-derivative-fix-% speed-fix-% check-speed-fix-%

fix-%:
	@$(MAKE) --no-print-directory power-$* $(FIX_ARGS)

check-fix-power-%:
	@$(MAKE) --no-print-directory check-power-$* $(FIX_ARGS)

derivative-fix-%:
	@$(MAKE) --no-print-directory derivative-$* $(DERIV_FIX_ARGS)

check-derivative-fix-%:
	@$(MAKE) --no-print-directory check-derivative-$* $(DERIV_FIX_ARGS)

speed-fix-%:
	@$(MAKE) --no-print-directory speed-$* $(SPEED_FIX_ARGS)

check-speed-fix-%:
	@$(MAKE) --no-print-directory check-speed-$* $(SPEED_FIX_ARGS)

comma := ,

# Port rules testbench
# Each of the first six tests checks a rule that the fixes restore. Every test must pass on
# the fixed release, and each of the six must fail on the release that the fix starts from.
# The seventh, irq_reset_rules, checks the reset rules that the interrupt fix keeps.
PORT_RULES_TESTS := irq_halt_restart irq_program_pulse irq_program_repeat dma_address_store mic_ready_511 reset_during_read
port_rules_empty :=
port_rules_space := $(port_rules_empty) $(port_rules_empty)
PORT_RULES_BEFORE := +tests=$(subst $(port_rules_space),$(comma),$(PORT_RULES_TESTS))
PORT_RULES_DIR := build/port_rules
design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Run the testbench on a source copy: design description, core period, defines, log
port_rules_sim = $(SIM_CMD) --top port_rules_tb $(3) $(call design_files,$(1)) tb/port_rules_tb.sv +period_ns=$(2) > $(4) 2>&1

# Require the testbench to pass: design description, core period, defines, log
define port_rules_pass
	@mkdir -p $(PORT_RULES_DIR)
	@echo "port rules: $(1) at $(2) ns, log in $(4)"
	@$(call port_rules_sim,$(1),$(2),$(3),$(4)); \
	status=$$?; \
	grep "^port rules: [a-z_0-9]* \(PASS\|FAIL\)\|^port rules: \(PASS\|FAIL\)" $(4) || tail -20 $(4); \
	test $$status -eq 0 && test "$$(grep '^port rules:' $(4) | tail -n 1)" = "port rules: PASS" || \
		{ echo "port rules: FAILED, exit status $$status"; exit 1; }
endef

# Require every test to fail on the release before the fix: design description, core period, defines, log
define port_rules_fail
	@mkdir -p $(PORT_RULES_DIR)
	@echo "port rules before the fix: $(1) at $(2) ns, log in $(4)"
	@$(call port_rules_sim,$(1),$(2),$(3),$(4)); \
	status=$$?; \
	grep "^port rules: [a-z_0-9]* \(PASS\|FAIL\)\|^port rules: \(PASS\|FAIL\)" $(4) || tail -20 $(4); \
	test $$status -ne 0 || { echo "port rules before the fix: FAILED, the testbench ended with exit status 0"; exit 1; }; \
	test "$$(grep '^port rules:' $(4) | tail -n 1)" = "port rules: FAIL $(words $(PORT_RULES_TESTS)) of $(words $(PORT_RULES_TESTS)) tests" || \
		{ echo "port rules before the fix: FAILED, not every test failed"; exit 1; }; \
	for test in $(PORT_RULES_TESTS); do \
		grep -q "^port rules: $$test FAIL " $(4) || { echo "port rules before the fix: FAILED, $$test did not fail"; exit 1; }; \
	done; \
	echo "port rules before the fix: every test failed, as it must"
endef

.PHONY: check-fix-rules check-fix-rules-before check-derivative-fix-rules check-derivative-fix-rules-before \
	check-speed-fix-rules check-speed-fix-rules-before

check-fix-rules: fix-source
	$(call port_rules_pass,$(FIX_BUILD)/design.json,8.70,,$(PORT_RULES_DIR)/fix.log)

check-fix-rules-before: power-source
	$(call port_rules_fail,$(POWER_DESIGN),8.70,$(PORT_RULES_BEFORE),$(PORT_RULES_DIR)/power.log)

check-derivative-fix-rules: derivative-fix-source
	$(call port_rules_pass,$(DERIV_FIX_BUILD)/design.json,8.70,+define+PORT_RULES_2K,$(PORT_RULES_DIR)/derivative_fix.log)

check-derivative-fix-rules-before: derivative-source
	$(call port_rules_fail,$(DERIV_DESIGN),8.70,+define+PORT_RULES_2K $(PORT_RULES_BEFORE),$(PORT_RULES_DIR)/derivative.log)

check-speed-fix-rules: speed-fix-source
	$(call port_rules_pass,$(SPEED_FIX_BUILD)/design.json,$(SPEED_PERIOD),,$(PORT_RULES_DIR)/speed_fix.log)

check-speed-fix-rules-before: speed-source
	$(call port_rules_fail,$(SPEED_DESIGN),$(SPEED_PERIOD),$(PORT_RULES_BEFORE),$(PORT_RULES_DIR)/speed.log)

# Request decision of the bus bridge, on the synthesized netlist of each fixed release
# The fault target runs the same check on the netlist of the release before the fix.
.PHONY: check-fix-request-cone check-fix-request-cone-before check-derivative-fix-request-cone \
	check-derivative-fix-request-cone-before check-speed-fix-request-cone check-speed-fix-request-cone-before

check-fix-request-cone: fix-synth
	@$(MAKE) --no-print-directory check-request-cone REQUEST_CONE_NETLIST=$(FIX_BUILD)/synth/$(TOP).v \
		REQUEST_CONE_LOG=$(FIX_BUILD)/request_cone.log

check-fix-request-cone-before: power-synth
	@$(MAKE) --no-print-directory check-request-cone-fault REQUEST_CONE_FAULT_NETLIST=$(POWER_NETLIST) \
		REQUEST_CONE_FAULT_LOG=$(POWER_BUILD)/request_cone_fault.log

check-derivative-fix-request-cone: derivative-fix-synth
	@$(MAKE) --no-print-directory check-request-cone REQUEST_CONE_NETLIST=$(DERIV_FIX_BUILD)/synth/$(DERIV_TOP).v \
		REQUEST_CONE_TOP=$(DERIV_TOP) REQUEST_CONE_LOG=$(DERIV_FIX_BUILD)/request_cone.log

check-derivative-fix-request-cone-before: derivative-synth
	@$(MAKE) --no-print-directory check-request-cone-fault REQUEST_CONE_FAULT_NETLIST=$(DERIV_NETLIST) \
		REQUEST_CONE_FAULT_TOP=$(DERIV_TOP) REQUEST_CONE_FAULT_LOG=$(DERIV_BUILD)/request_cone_fault.log

check-speed-fix-request-cone: speed-fix-synth
	@$(MAKE) --no-print-directory check-request-cone REQUEST_CONE_NETLIST=$(SPEED_FIX_BUILD)/synth/$(TOP).v \
		REQUEST_CONE_LOG=$(SPEED_FIX_BUILD)/request_cone.log

check-speed-fix-request-cone-before: speed-synth
	@$(MAKE) --no-print-directory check-request-cone-fault REQUEST_CONE_FAULT_NETLIST=$(SPEED_NETLIST) \
		REQUEST_CONE_FAULT_LOG=$(SPEED_BUILD)/request_cone_fault.log

# Whole sign-off of each fixed release
# The base release's sign-off runs in the fixed release's folder with the base release's own
# checks, and the fixed release's own checks follow. A failure of one still lets the next run.
FIX_OWN_CHECKS := check-fix-rules check-fix-rules-before check-fix-request-cone check-fix-request-cone-before
DERIV_FIX_OWN_CHECKS := check-derivative-frame check-derivative-fix-rules check-derivative-fix-rules-before check-derivative-fix-request-cone \
	check-derivative-fix-request-cone-before
SPEED_FIX_OWN_CHECKS := check-speed-fix-rules check-speed-fix-rules-before check-speed-fix-request-cone \
	check-speed-fix-request-cone-before

.PHONY: fix-signoff derivative-fix-signoff speed-fix-signoff

# Run a base sign-off and then own checks: base target, its arguments, own checks, base layout
# The base release's routed layout is the start of the frozen check, so it is built first.
define fix_signoff
	@status=0; \
	$(MAKE) --no-print-directory $(4) || status=1; \
	$(MAKE) --no-print-directory $(1) $(2) || status=1; \
	for check in $(3); do \
		echo "fix signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	test $$status -eq 0
endef

fix-signoff:
	$(call fix_signoff,power-signoff,$(FIX_ARGS),$(FIX_OWN_CHECKS),power-layout)

derivative-fix-signoff:
	$(call fix_signoff,derivative-signoff,$(DERIV_FIX_ARGS),$(DERIV_FIX_OWN_CHECKS),derivative-layout)

speed-fix-signoff:
	$(call fix_signoff,speed-signoff,$(SPEED_FIX_ARGS),$(SPEED_FIX_OWN_CHECKS),speed-layout)

# Outline and pins of release 2.0, which 2.0.1 keeps
# The file is written from the routed 2.0 DEF and committed; check-derivative-frame
# writes it again and compares.
DERIV_FRAME_BUILT := $(DERIV_BUILD)/frame/derivative_frame.def

define write_derivative_frame
	@mkdir -p $(dir $(2))
	@{ echo "# Outline and signal pins of release 2.0, written by make derivative-frame from the routed"; \
		echo "# 2.0 layout ($(1)). Do not edit."; \
		grep "^VERSION \|^DIVIDERCHAR \|^BUSBITCHARS \|^DESIGN \|^UNITS \|^DIEAREA " $(1); \
		sed -n '/^PINS /,/^END PINS/p' $(1); \
		echo "END DESIGN"; } > $(2)
	@grep -q "^DIEAREA " $(2) && grep -q "^END PINS" $(2) || { echo "derivative frame: no outline or pins in $(1)"; exit 1; }
endef

.PHONY: derivative-frame check-derivative-frame

derivative-frame: $(DERIV_LAYOUT)/eco_third.odb
	$(call write_derivative_frame,$(DERIV_LAYOUT)/eco_third.def,$(DERIV_FRAME))
	@echo "derivative frame: $(DERIV_FRAME) written from $(DERIV_LAYOUT)/eco_third.def"

check-derivative-frame: $(DERIV_LAYOUT)/eco_third.odb
	$(call write_derivative_frame,$(DERIV_LAYOUT)/eco_third.def,$(DERIV_FRAME_BUILT))
	@diff -q $(DERIV_FRAME) $(DERIV_FRAME_BUILT) > /dev/null || \
		{ echo "derivative frame: FAIL, $(DERIV_FRAME) differs from the outline and pins of $(DERIV_LAYOUT)/eco_third.def"; exit 1; }
	@echo "derivative frame: $(DERIV_FRAME) equals the outline and pins of $(DERIV_LAYOUT)/eco_third.def"
