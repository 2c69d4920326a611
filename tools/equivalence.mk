# Equivalence of the placed netlist with the RTL

EQUIV_DIR := $(LAYOUT_DIR)/equivalence
EQUIV_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_REMOVED_PORTS := scan_out
EQUIV_TOP = $(TOP)
EQUIV_REFERENCE_CMD = gatesyn ref --top $(EQUIV_TOP) -G NUM_SIMD_REGS=$(NUM_SIMD_REGS) --threads 4 \
	$(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))
equiv_comma := ,
equiv_space := $(subst ,, )

.PHONY: check-equivalence check-power-equivalence check-derivative-equivalence check-speed-equivalence

# The same proof on the placed layout of release 1.4 and its RTL
# The settings are private, so the layout that the check needs is built with its own.
check-power-equivalence: private EQUIV_DIR = $(POWER_BUILD)/equivalence
check-power-equivalence: private LAYOUT_DIR = $(POWER_LAYOUT)
check-power-equivalence: private LAYOUT_ENV = $(POWER_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS)
check-power-equivalence: private RTL_FILES = $(POWER_RTL_FILES_14)
check-power-equivalence: $(POWER_LAYOUT)/detail_place.odb

# The same proof on the placed layout of release 1.5 and its RTL
check-speed-equivalence: private EQUIV_DIR = $(SPEED_BUILD)/equivalence
check-speed-equivalence: private LAYOUT_DIR = $(SPEED_LAYOUT)
check-speed-equivalence: private LAYOUT_ENV = $(SPEED_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS)
check-speed-equivalence: private RTL_FILES = $(SPEED_RTL_FILES)
check-speed-equivalence: $(SPEED_LAYOUT)/detail_place.odb

# The same proof on the placed layout of release 2.0, whose top and instruction banks differ
check-derivative-equivalence: private EQUIV_DIR = $(DERIV_BUILD)/equivalence
check-derivative-equivalence: private LAYOUT_DIR = $(DERIV_LAYOUT)
check-derivative-equivalence: private LAYOUT_ENV = $(DERIV_LAYOUT_ENV) PNR_THREADS=$(PNR_THREADS)
check-derivative-equivalence: private RTL_FILES = $(DERIV_RTL_FILES)
check-derivative-equivalence: private EQUIV_TOP = $(DERIV_TOP)
check-derivative-equivalence: private EQUIV_LIBERTY += $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
check-derivative-equivalence: $(DERIV_LAYOUT)/detail_place.odb

# Prove the netlist of the last layout stage equal to the RTL
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
check-equivalence: $(LAYOUT_DIR)/detail_place.odb
check-equivalence check-power-equivalence check-derivative-equivalence check-speed-equivalence:
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@echo "equivalence: writing the netlist of $(LAYOUT_DIR)/detail_place.odb"
	@$(LAYOUT_ENV) EQUIV_DIR=$(EQUIV_DIR) $(PNR_CMD) tools/equivalence_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@grep "^equivalence:" $(EQUIV_DIR)/netlist.log
	@echo "equivalence: writing the RTL reference without $(EQUIV_REMOVED_PORTS)"
	@$(EQUIV_REFERENCE_CMD) --findings $(EQUIV_DIR)/inputs/reference.findings -o $(EQUIV_DIR)/inputs/reference.v \
		$(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@sed -e "s|LIBERTY_FILES|$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(EQUIV_LIBERTY)))|" -e "s|TOP_NAME|$(EQUIV_TOP)|" \
		tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving, log in $(EQUIV_DIR)/eqcheck.log"
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_CMD) job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep "Verdict" eqcheck.out || tail -20 eqcheck.out; \
		case $$status in \
		0) echo "equivalence: passed";; \
		1) echo "equivalence: FAILED, not equivalent";; \
		2) echo "equivalence: FAILED, no answer";; \
		*) echo "equivalence: FAILED, eqcheck exit $$status";; \
		esac; \
		test $$status -eq 0
