# Instruction bank path classes

# Each corner entry names the corner, then the cell and SRAM Liberty corners. A
# layout read before extraction takes BANK_PARASITICS=placement or global_route,
# and must hold its clock tree for the advance to mean anything.
BANK_LAYOUT ?=
BANK_DB ?= eco_third
BANK_PARASITICS ?= spef
BANK_SDC ?= constraints/$(TOP)_func.sdc
BANK_CORNERS ?= slow_1p08V_125C:slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m40C:fast_1p32V_m55C
BANK_OUT ?= build/bank_paths/$(subst /,_,$(patsubst build/%,%,$(BANK_LAYOUT)))_$(BANK_DB)
BANK_THREADS ?= 4

# Instances and registers of the classes
BANK_IMEM ?= u_core.u_fetch.u_imem_bank*.u_macro
BANK_DMEM ?= u_core.u_data.u_dmem_bank*.u_macro
BANK_BUNDLE ?= u_core.u_fetch.bundle_q*
BANK_RESPONSE ?= u_agent.response_q*
BANK_STARTS ?= u_core.u_fetch.fetch_pc_q* u_core.*_e_q*

BANK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	BANK_DB=$(BANK_LAYOUT)/$(BANK_DB).odb BANK_PARASITICS=$(BANK_PARASITICS) BANK_SDC=$(BANK_SDC) \
	BANK_IMEM='$(BANK_IMEM)' BANK_DMEM='$(BANK_DMEM)' BANK_BUNDLE='$(BANK_BUNDLE)' \
	BANK_RESPONSE='$(BANK_RESPONSE)' BANK_STARTS='$(BANK_STARTS)'

.PHONY: bank-paths

bank-paths: PNR_THREADS := $(BANK_THREADS)
bank-paths:
	@test -n "$(BANK_LAYOUT)" || { echo "bank paths: FAIL, set BANK_LAYOUT to a layout folder"; exit 1; }
	@mkdir -p $(BANK_OUT)
	@rm -f $(BANK_OUT)/bank_paths.tsv
	@for entry in $(BANK_CORNERS); do \
		corner=$${entry%%:*}; rest=$${entry#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
		table=$(BANK_OUT)/bank_paths_$$corner.tsv; \
		echo "bank paths: $(BANK_LAYOUT)/$(BANK_DB) at $$corner, log in $${table%.tsv}.log"; \
		$(BANK_ENV) BANK_CORNER=$$corner BANK_CELL_CORNER=$$cells BANK_SRAM_CORNER=$$sram \
			BANK_SPEF=$(BANK_LAYOUT)/extraction_$(BANK_DB)/parasitics/$$corner.spef BANK_TABLE=$$table \
			$(PNR_CMD) scripts/bank_paths.tcl > $${table%.tsv}.log 2>&1 || \
			{ grep "^bank paths: FAIL" $${table%.tsv}.log || tail -20 $${table%.tsv}.log; exit 1; }; \
		test -s $$table || { echo "bank paths: FAIL, $$table is empty"; exit 1; }; \
		cat $$table >> $(BANK_OUT)/bank_paths.tsv; \
	done
	@# Print the classes by corner, then the start groups and the advance
	@awk -F '\t' ' \
		$$1 ~ /^(F1|F2|H|host|host-all)$$/ { slack[$$1 " " $$2 " " $$3] = $$4; if (!($$1 in seen)) { seen[$$1] = 1; order[++n] = $$1 } \
			if (!(($$3) in known)) { known[$$3] = 1; corners[++m] = $$3 } if ($$2 == "setup" && !($$1 in start)) start[$$1] = $$5 } \
		$$1 == "F1-from" { extra[++e] = sprintf("%-10s %-6s %-18s %8s  %s", "F1 from", $$2, $$3, $$4, $$5) } \
		$$1 == "flops" { extra[++e] = sprintf("%-10s %-6s %-18s %8s  %s, mean clock arrival", "flops", "", $$3, $$4, $$5) } \
		$$1 == "advance" { extra[++e] = sprintf("%-10s %-6s %-18s %8s  %s, %s, %s", "advance", "", $$3, $$4, $$2, $$5, $$6) } \
		END { \
			printf "%-10s", "class"; for (c = 1; c <= m; c++) printf " %22s %8s", corners[c] " setup", "hold"; printf "  %s\n", "worst setup start (first corner)"; \
			for (i = 1; i <= n; i++) { printf "%-10s", order[i]; \
				for (c = 1; c <= m; c++) printf " %22s %8s", slack[order[i] " setup " corners[c]], slack[order[i] " hold " corners[c]]; \
				printf "  %s\n", start[order[i]] } \
			for (i = 1; i <= e; i++) print extra[i] }' $(BANK_OUT)/bank_paths.tsv
