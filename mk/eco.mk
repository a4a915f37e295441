# functional ECO: the fiber-late counter on the routed database of release 1.1. The RTL and bench changes are
# patches applied to a copy; the released files stay as they are.
ECO_NAME := fiber_late
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/bench.patch
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_BUILD := $(ECO_DIR)/flow
ECO_CONFIG := signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_RTL := $(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_ENV := FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) ECO_BASE_BUILD=$(CURDIR)/$(BUILD) ECO_LOGIC_JSON=$(CURDIR)/$(ECO_DIR)/logic.json

# one ECO stage, logged in the ECO's folder as backend_run logs the main flow's
define eco_run
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: $(1)"
	@if /usr/bin/time -f "$(1) %e s %M KB" -a -o $(ECO_BUILD)/logs/resources.txt $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; then \
		echo "eco: $(1) done, $$(tail -1 $(ECO_BUILD)/logs/resources.txt)"; \
		grep -h "^eco: \|^timing \|^clock \|^area \|^rules " $(ECO_BUILD)/logs/$(1).log | tail -60; \
	else \
		tail -30 $(ECO_BUILD)/logs/$(1).log; echo "eco: $(1) failed, see $(ECO_BUILD)/logs/$(1).log"; rm -f $@; exit 1; \
	fi
endef

# The ECO's rules are made only in the main build, since the sub-makes below point BUILD into the ECO's folder,
# where the main flow's rules name the same files.
ifeq ($(BUILD),build/flow)

.PHONY: eco-$(ECO_NAME) eco-$(ECO_NAME)-source eco-$(ECO_NAME)-views eco-$(ECO_NAME)-cones eco-$(ECO_NAME)-cones-fault

# release 1.1's database, the patched copy, the ECO database and its views, then its sign-off and the own checks
eco-$(ECO_NAME): eco-$(ECO_NAME)-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(ECO_NAME); \
	status=$$?; \
	$(MAKE) --no-print-directory check-own BUILD=$(ECO_BUILD) CHECKS=$(ECO_DIR)/checks \
		XPROP_ARGS="--files $(ECO_SOURCE)/files.txt" || status=1; \
	exit $$status

eco-$(ECO_NAME)-source: $(ECO_SOURCE)/files.txt

# stage inputs, hashed by content as in the main flow
INPUTS_eco_source := $(RTL_FILES) design.json tb/feed_arbiter_tb.sv $(wildcard model/*.py tests/cases/*) $(ECO_PATCHES)
INPUTS_eco_logic := eco/$(ECO_NAME)/logic.v flow/eco_logic.tcl flow/platform.tcl flow/$(DESIGN)/settings.tcl
INPUTS_eco_route := $(BUILD)/final.odb $(ECO_DIR)/logic.json $(BACKEND_LIBRARY) flow/scan_chains.tcl \
	flow/$(DESIGN)/eco_$(ECO_NAME).tcl $(BACKEND_SDC)
INPUTS_eco_eco := $(ECO_BUILD)/route.odb $(BACKEND_LIBRARY) flow/$(DESIGN)/eco.tcl $(BACKEND_SDC)
INPUTS_eco_finish := $(ECO_BUILD)/eco.odb $(BACKEND_LIBRARY) flow/$(DESIGN)/finish.tcl $(BACKEND_SDC)

$(ECO_DIR)/eco_route.hash: $(BUILD)/final.odb $(ECO_DIR)/logic.json
$(ECO_DIR)/eco_eco.hash: $(ECO_BUILD)/route.odb
$(ECO_DIR)/eco_finish.hash: $(ECO_BUILD)/eco.odb

$(ECO_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ openroad -version; yosys -V; sha256sum $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the released sources with both patches, and the list of the patched RTL
$(ECO_SOURCE)/files.txt: $(ECO_DIR)/eco_source.hash
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	@cp -r rtl tb model $(ECO_SOURCE)/ && cp -r tests/cases $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
		design = json.load(open("design.json")); root = sys.argv[1] + "/"; \
		design["files"] = [root + path for path in design["files"]]; \
		design["bench"]["files"] = [root + path for path in design["bench"]["files"]]; \
		design["bench"]["data"] = [root + path for path in design["bench"]["data"]]; \
		design["model"] = root + design["model"]; \
		json.dump(design, open(root + "design.json", "w"), indent=2)' $(ECO_SOURCE)
	@printf '%s\n' $(ECO_RTL) > $@
	@echo "eco: $(ECO_SOURCE) patched with $(ECO_PATCHES)"

# synthesis of the patched RTL, for the equivalence check and the figures the ECO is held to
$(ECO_DIR)/synth/synth.v: $(ECO_SOURCE)/files.txt
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" synth
	@grep -i "cells$$\|chip area" $(ECO_DIR)/synth/synth_stat.rpt $(BUILD)/synth_stat.rpt | grep -i "feed_arbiter\|cells"

$(ECO_DIR)/logic.json: $(ECO_DIR)/eco_logic.hash
	$(call eco_run,eco_logic,env ECO_LOGIC=eco/$(ECO_NAME)/logic.v ECO_LOGIC_OUT=$(CURDIR)/$@ $(YOSYS) -c flow/eco_logic.tcl)

# the change on the released database, the timing ECO's repair on its result, and the finish stage
$(ECO_BUILD)/route.odb: $(ECO_DIR)/eco_route.hash
	$(call eco_run,eco_$(ECO_NAME),env $(ECO_ENV) $(OPENROAD) flow/$(DESIGN)/eco_$(ECO_NAME).tcl)

$(ECO_BUILD)/eco.odb: $(ECO_DIR)/eco_eco.hash
	$(call eco_run,eco,env $(ECO_ENV) $(OPENROAD) flow/$(DESIGN)/eco.tcl)

$(ECO_BUILD)/final.odb: $(ECO_DIR)/eco_finish.hash
	$(call eco_run,finish,env $(ECO_ENV) $(OPENROAD) flow/$(DESIGN)/finish.tcl)

# GDS and views by the main rules on the ECO's folder, where the database comes from the rules above and not from
# the main flow's finish stage, whose hash is therefore taken as old; the abstract must keep release 1.1's pins and
# outline
eco-$(ECO_NAME)-views: $(BUILD)/views.checked $(ECO_DIR)/synth/synth.v $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" -o $(ECO_BUILD)/finish.hash views
	python3 -B scripts/compare_abstract.py $(BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef

# next states that sign-off's equiv check leaves undecided, proved by ABC's &cec without its conflict bound
# (outside CI); a time-out or an undecided register fails
CONES_ARGUMENTS = --gold $(ECO_DIR)/synth/synth.v --points eco/$(ECO_NAME)/undecided.txt --hold scan_en=0 \
	--timeout 900 --jobs 8

eco-$(ECO_NAME)-cones: $(ECO_DIR)/synth/synth.v $(ECO_BUILD)/final.odb
	$(CHECK_PYTHON) scripts/prove_cones.py $(CONES_ARGUMENTS) --gate $(ECO_BUILD)/final.v --out $(ECO_DIR)/cones

# the same proof must find the planted change in link_valid's cone
eco-$(ECO_NAME)-cones-fault: $(ECO_DIR)/synth/synth.v $(ECO_BUILD)/final.odb
	@$(CHECK_PYTHON) scripts/plant_fault.py cone-input $(ECO_BUILD)/final.v $(ECO_DIR)/cones_fault/final.v
	@$(CHECK_PYTHON) scripts/prove_cones.py $(CONES_ARGUMENTS) --gate $(ECO_DIR)/cones_fault/final.v \
		--out $(ECO_DIR)/cones_fault | tee $(ECO_DIR)/cones_fault/proof.txt; \
	if grep -q "^link_valid .* differ$$" $(ECO_DIR)/cones_fault/proof.txt; then \
		echo "eco-$(ECO_NAME)-cones-fault: failed on the planted change, as it must"; \
	else \
		echo "eco-$(ECO_NAME)-cones-fault: link_valid was not found to differ"; exit 1; \
	fi

endif
