# Path classes of a layout at a core period, one session a corner

CLASS_LAYOUT ?= $(POWER_LAYOUT)
CLASS_DB ?= eco_third
CLASS_SDC ?= constraints/125mhz/$(TOP)_func.sdc
CLASS_PARASITICS ?= spef
CLASS_CORNERS ?= slow_1p08V_125C:slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m40C:fast_1p32V_m55C
CLASS_OUT ?= build/class_paths/$(subst /,_,$(patsubst build/%,%,$(CLASS_LAYOUT)))_$(CLASS_DB)
CLASS_THREADS ?= 4
CLASS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	CLASS_DB=$(CLASS_LAYOUT)/$(CLASS_DB).odb CLASS_SDC=$(CLASS_SDC) CLASS_PARASITICS=$(CLASS_PARASITICS)

.PHONY: class-paths class-paths-fault

# An extraction older than its database is refused, since a layout run that ends
# with the last ECO round leaves the extraction of the earlier layout in place.
class-paths: PNR_THREADS := $(CLASS_THREADS)
class-paths:
	@mkdir -p $(CLASS_OUT)
	@rm -f $(CLASS_OUT)/class_paths.tsv
	@for entry in $(CLASS_CORNERS); do \
		corner=$${entry%%:*}; rest=$${entry#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
		table=$(CLASS_OUT)/class_paths_$$corner.tsv; \
		spef=$(CLASS_LAYOUT)/extraction_$(CLASS_DB)/parasitics/$$corner.spef; \
		if [ $(CLASS_PARASITICS) = spef ] && [ ! $$spef -nt $(CLASS_LAYOUT)/$(CLASS_DB).odb ]; then \
			echo "class paths: FAIL, $$spef is missing or older than $(CLASS_LAYOUT)/$(CLASS_DB).odb"; exit 1; fi; \
		echo "class paths: $(CLASS_LAYOUT)/$(CLASS_DB) at $$corner, log in $${table%.tsv}.log"; \
		$(CLASS_ENV) CLASS_CORNER=$$corner CLASS_CELL_CORNER=$$cells CLASS_SRAM_CORNER=$$sram \
			CLASS_SPEF=$$spef CLASS_TABLE=$$table \
			$(PNR_CMD) scripts/class_paths.tcl > $${table%.tsv}.log 2>&1 || \
			{ grep "^class paths: FAIL" $${table%.tsv}.log || tail -20 $${table%.tsv}.log; exit 1; }; \
		test -s $$table || { echo "class paths: FAIL, $$table is empty"; exit 1; }; \
		cat $$table >> $(CLASS_OUT)/class_paths.tsv; \
	done
	@$(TEST_PYTHON) scripts/class_table.py $(CLASS_OUT)/class_paths.tsv | tee $(CLASS_OUT)/class_paths.txt

# The table must refuse a report with a class missing
class-paths-fault:
	@mkdir -p $(CLASS_OUT)/fault
	@grep -v '^d-out host	' $(CLASS_OUT)/class_paths.tsv > $(CLASS_OUT)/fault/class_paths.tsv
	@if $(TEST_PYTHON) scripts/class_table.py $(CLASS_OUT)/fault/class_paths.tsv > $(CLASS_OUT)/fault/table.txt 2>&1; then \
		echo "class paths fault: not caught"; exit 1; else echo "class paths fault: caught ($$(tail -1 $(CLASS_OUT)/fault/table.txt))"; fi

# Wire capacitance at global route against the extraction, in a stage's session and in one corner's
# The estimates are read at the slow corner from WIRE_DB and compared with the slow
# extraction of WIRE_EXTRACTED, the first routed database after it.
WIRE_LAYOUT ?= $(SPEED_LAYOUT)
WIRE_DB ?= global_route
WIRE_EXTRACTED ?= eco
WIRE_OUT ?= build/wire_estimates/$(subst /,_,$(patsubst build/%,%,$(WIRE_LAYOUT)))_$(WIRE_DB)
WIRE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	RESULTS_DIR=$(WIRE_LAYOUT) WIRE_DB=$(WIRE_DB) FLOW_SDC=$(SPEED_SDC) PNR_THREADS=$(CLASS_THREADS) POWER_RELEASE=1 SPEED_RELEASE=1

.PHONY: wire-estimates
wire-estimates: PNR_THREADS := $(CLASS_THREADS)
wire-estimates:
	@mkdir -p $(WIRE_OUT)
	@for session in stage corner; do \
		echo "wire estimates: $(WIRE_LAYOUT)/$(WIRE_DB) in the $$session session, log in $(WIRE_OUT)/$$session.log"; \
		$(WIRE_ENV) WIRE_SESSION=$$session WIRE_DUMP=$(WIRE_OUT)/$$session.txt $(PNR_CMD) scripts/wire_estimates.tcl > $(WIRE_OUT)/$$session.log 2>&1 || \
			{ tail -20 $(WIRE_OUT)/$$session.log; exit 1; }; \
		test -s $(WIRE_OUT)/$$session.txt || { echo "wire estimates: FAIL, no nets from the $$session session"; exit 1; }; \
	done
	@$(TEST_PYTHON) scripts/wire_estimates.py $(WIRE_LAYOUT)/extraction_$(WIRE_EXTRACTED)/parasitics/slow_1p08V_125C.spef \
		stage=$(WIRE_OUT)/stage.txt corner=$(WIRE_OUT)/corner.txt | tee $(WIRE_OUT)/wire_estimates.txt

# Advance window of each 512x64 stack on a class table, global route or extracted
# For 1.5: CLASS_LAYOUT=build/speed/layout with CLASS_DB=global_route and
# CLASS_PARASITICS=global_route, or with CLASS_DB=eco_third on its extraction.
.PHONY: check-stack-windows check-stack-windows-fault
check-stack-windows: class-paths
	@$(TEST_PYTHON) scripts/stack_windows.py $(CLASS_OUT)/class_paths.tsv > $(CLASS_OUT)/stack_windows.txt; \
		status=$$?; cat $(CLASS_OUT)/stack_windows.txt; test $$status -eq 0

# The window check must refuse a table whose data stack loses 1 ns on its way in
check-stack-windows-fault:
	@mkdir -p $(CLASS_OUT)/fault
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "d-in all" && $$2 == "setup" && $$3 ~ /^slow/ { $$4 = sprintf("%.3f", $$4 - 1.0) } { print }' \
		$(CLASS_OUT)/class_paths.tsv > $(CLASS_OUT)/fault/class_paths.tsv
	@if $(TEST_PYTHON) scripts/stack_windows.py $(CLASS_OUT)/fault/class_paths.tsv > $(CLASS_OUT)/fault/windows.txt 2>&1; then \
		echo "stack windows fault: not caught"; exit 1; else echo "stack windows fault: caught ($$(tail -1 $(CLASS_OUT)/fault/windows.txt))"; fi

# Capacitance of each routing layer fitted to a routed layout and its slow extraction
# The values are nominal, the extracted ones divided by the slow corner's scale in the
# settings; the 1.5 layer values in the settings come from the r30 layout's eco round.
WIRE_FIT_LAYOUT ?= $(WIRE_LAYOUT)
WIRE_FIT_DB ?= eco
WIRE_FIT_SCALE ?= 1.10

.PHONY: wire-fit
wire-fit:
	@$(TEST_PYTHON) scripts/wire_fit.py $(WIRE_FIT_LAYOUT)/$(WIRE_FIT_DB).def \
		$(WIRE_FIT_LAYOUT)/extraction_$(WIRE_FIT_DB)/parasitics/slow_1p08V_125C.spef $(WIRE_FIT_SCALE)
