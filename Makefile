SHELL := /bin/bash
DESIGN := feed_arbiter
BUILD := build/flow

export DESIGN
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD := $(CURDIR)/$(BUILD)
export FLOW_SDC := $(CURDIR)/constraints/$(DESIGN)_flow.sdc

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES := $(abspath $(RTL_FILES))

OPENROAD := openroad -exit -no_splash
YOSYS := yosys
MODES := func shift capture

.PHONY: place synth floorplan scan pdn check-floorplan early flow-images flow-clean FORCE

place: $(BUILD)/place.checked

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb

# stage inputs; a stage is redone when the hash of their content changes
LIBRARY := flow/platform.tcl flow/common.tcl flow/$(DESIGN)/settings.tcl
INPUTS_synth := $(RTL_FILES) flow/platform.tcl flow/$(DESIGN)/settings.tcl flow/$(DESIGN)/synth.tcl
INPUTS_floorplan := $(BUILD)/synth.v $(LIBRARY) flow/$(DESIGN)/floorplan.tcl
INPUTS_scan := $(BUILD)/floorplan.odb $(LIBRARY) flow/$(DESIGN)/scan.tcl
INPUTS_pdn := $(BUILD)/scan.odb $(LIBRARY) flow/$(DESIGN)/pdn.tcl
INPUTS_place := $(BUILD)/pdn.odb $(LIBRARY) flow/scan_chains.tcl flow/$(DESIGN)/place.tcl \
	constraints/$(DESIGN)_flow.sdc /opt/signoff/sdc.tcl flow/spare_cells.tcl
INPUTS_checks := $(BUILD)/place.odb $(LIBRARY) flow/checks.tcl /opt/signoff/sdc.tcl \
	$(foreach mode,flow $(MODES),constraints/$(DESIGN)_$(mode).sdc)

$(BUILD)/floorplan.hash: $(BUILD)/synth.v
$(BUILD)/scan.hash: $(BUILD)/floorplan.odb
$(BUILD)/pdn.hash: $(BUILD)/scan.odb
$(BUILD)/place.hash: $(BUILD)/pdn.odb
$(BUILD)/checks.hash: $(BUILD)/place.odb

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ openroad -version; yosys -V; echo "$(RTL_FILES:$(CURDIR)/%=%)"; sha256sum $(INPUTS_$*:$(CURDIR)/%=%); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one stage: its log, its wall time, and the log's end when it fails
define run
	@mkdir -p $(BUILD)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
		echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt; \
	else \
		tail -30 $(BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run,synth,$(YOSYS) -c flow/$(DESIGN)/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run,floorplan,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call run,scan,$(OPENROAD) flow/$(DESIGN)/scan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call run,pdn,$(OPENROAD) flow/$(DESIGN)/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run,place,$(OPENROAD) flow/$(DESIGN)/place.tcl)

# the merged flow constraints and each mode's, four sessions of two threads
$(BUILD)/place.checked: $(BUILD)/checks.hash
	@mkdir -p $(BUILD)/logs
	@status=0; \
	for mode in flow $(MODES); do \
		CHECK_MODE=$$mode CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc FLOW_THREADS=2 \
			$(OPENROAD) flow/checks.tcl > $(BUILD)/logs/check_$$mode.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^timing \|^checks " $(foreach mode,flow $(MODES),$(BUILD)/logs/check_$(mode).log); \
	if [ $$status -ne 0 ]; then echo "flow: placement checks failed, see $(BUILD)/logs/check_*.log"; exit 1; fi
	@touch $@

check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/place.checked
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb --out $(BUILD)/early

# pictures of the floorplan and of the placement
flow-images: $(BUILD)/pdn.odb $(BUILD)/place.odb
	@for stage in pdn place; do \
		STAGE=$$stage $(OPENROAD) flow/write_def.tcl > $(BUILD)/logs/write_def_$$stage.log 2>&1 || exit 1; \
		$${PYTHON_EXE:-python3} flow/snapshot.py $(BUILD)/$$stage.def $(BUILD)/$$stage.png $(BUILD)/lefs.txt || exit 1; \
		echo "flow: $(BUILD)/$$stage.png"; \
	done

flow-clean:
	rm -rf $(BUILD)

FORCE:

# The metal-only stage of release 2.1 (mk/eco.mk, eco/dropped_once) runs at commit eff4728 on release 2.0's
# database. This RTL already holds its change, so the stage is not part of the build.
include $(filter-out mk/eco.mk,$(wildcard mk/*.mk))
