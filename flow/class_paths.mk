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

class-paths: PNR_THREADS := $(CLASS_THREADS)
class-paths:
	@mkdir -p $(CLASS_OUT)
	@rm -f $(CLASS_OUT)/class_paths.tsv
	@for entry in $(CLASS_CORNERS); do \
		corner=$${entry%%:*}; rest=$${entry#*:}; cells=$${rest%%:*}; sram=$${rest#*:}; \
		table=$(CLASS_OUT)/class_paths_$$corner.tsv; \
		echo "class paths: $(CLASS_LAYOUT)/$(CLASS_DB) at $$corner, log in $${table%.tsv}.log"; \
		$(CLASS_ENV) CLASS_CORNER=$$corner CLASS_CELL_CORNER=$$cells CLASS_SRAM_CORNER=$$sram \
			CLASS_SPEF=$(CLASS_LAYOUT)/extraction_$(CLASS_DB)/parasitics/$$corner.spef CLASS_TABLE=$$table \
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
