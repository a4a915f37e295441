# synthesis of a copy with one unit patched, compared unit by unit with the main synthesis; outside CI
UNITS_PATCH ?= tests/cases/synth_units_block_tracker.patch
UNITS_CHANGED ?= u_block_tracker
UNITS_DIR := build/synth_units
UNITS_SOURCE := $(UNITS_DIR)/source
UNITS_BASE ?= $(BUILD)/synth.v
UNITS_RTL := $(addprefix $(CURDIR)/$(UNITS_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# the rules stay out of the sub-make, which points BUILD at the patched synthesis
ifeq ($(BUILD),build/flow)

.PHONY: synth-units

synth-units: $(UNITS_DIR)/synth/synth.v $(UNITS_BASE)
	@python3 -B scripts/compare_units.py $(UNITS_BASE) $(UNITS_DIR)/synth/synth.v \
		$(addprefix --changed ,$(UNITS_CHANGED)) | tee $(UNITS_DIR)/units.txt; \
	exit $${PIPESTATUS[0]}

# copied and patched on every call, since a patch file older than the last copy would otherwise be skipped
$(UNITS_SOURCE)/files.txt: $(UNITS_PATCH) FORCE
	@rm -rf $(UNITS_SOURCE) && mkdir -p $(UNITS_SOURCE)
	@cp -r rtl $(UNITS_SOURCE)/
	@patch -s -p1 -d $(UNITS_SOURCE) < $(UNITS_PATCH)
	@printf '%s\n' $(UNITS_RTL) > $@
	@echo "units: $(UNITS_SOURCE) patched with $(UNITS_PATCH)"

$(UNITS_DIR)/synth/synth.v: $(UNITS_SOURCE)/files.txt FORCE
	@$(MAKE) --no-print-directory BUILD=$(UNITS_DIR)/synth RTL_FILES="$(UNITS_RTL)" synth
	@grep -h "cells$$" $(UNITS_BASE:synth.v=synth_stat.rpt) $(UNITS_DIR)/synth/synth_stat.rpt | tail -2

endif
