# The split of the shared sign-off settings (the speed grades' parts)
# Each released configuration's merged settings must equal those of the last
# commit before the split, SPLIT_BASE; the fault drops the 115 MHz part from
# one configuration's includes and must be seen to differ.

SPLIT_BASE ?= 56c01dc
SPLIT_CONFIGS := dsp_core dsp_core_eco dsp_core_spare dsp_core_metal dsp_core_power dsp_core_2k
SPLIT_DIR := build/settings_split

.PHONY: check-settings-split check-settings-split-fault
check-settings-split:
	@mkdir -p $(SPLIT_DIR)
	@git cat-file -e $(SPLIT_BASE)^{commit} || { echo "settings split: commit $(SPLIT_BASE) is not in this clone"; exit 1; }
	@status=0; for config in $(SPLIT_CONFIGS); do \
		$(TEST_PYTHON) scripts/merged_settings.py signoff/$$config.toml --git $(SPLIT_BASE) > $(SPLIT_DIR)/$$config.base.json && \
		$(TEST_PYTHON) scripts/merged_settings.py signoff/$$config.toml > $(SPLIT_DIR)/$$config.json || { status=1; continue; }; \
		if cmp -s $(SPLIT_DIR)/$$config.base.json $(SPLIT_DIR)/$$config.json; then echo "settings split: $$config merged settings unchanged"; \
		else echo "settings split: $$config merged settings differ from $(SPLIT_BASE)"; status=1; fi; \
	done; exit $$status

check-settings-split-fault:
	@mkdir -p $(SPLIT_DIR)/fault/signoff
	@cp signoff/*.toml $(SPLIT_DIR)/fault/signoff/
	@sed -i 's|"signoff/dsp_core_115mhz.toml", ||' $(SPLIT_DIR)/fault/signoff/dsp_core_power.toml
	@$(TEST_PYTHON) scripts/merged_settings.py signoff/dsp_core_power.toml --git $(SPLIT_BASE) > $(SPLIT_DIR)/fault/base.json
	@$(TEST_PYTHON) scripts/merged_settings.py signoff/dsp_core_power.toml --root $(SPLIT_DIR)/fault > $(SPLIT_DIR)/fault/merged.json
	@if cmp -s $(SPLIT_DIR)/fault/base.json $(SPLIT_DIR)/fault/merged.json; then \
		echo "settings split fault: not caught"; exit 1; else echo "settings split fault: caught (dsp_core_power without its grade part differs)"; fi
