# metal-only ECO 2 on release 2.0's final database: COUNT_DROPPED leaves out the copies that COUNT_FIBER_LATE
# counts. The RTL and bench changes are patches applied to a copy, so the released files stay as they are.
ECO_NAME := dropped_once
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/bench.patch
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_BUILD := $(ECO_DIR)/flow
ECO_CONFIG := signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_RTL := $(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_ENV := FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) ECO_BASE_BUILD=$(CURDIR)/$(BUILD) ECO_PATCH=$(CURDIR)/eco/$(ECO_NAME)/patch.tcl \
	ECO_CHANGES=$(CURDIR)/$(ECO_DIR)/changes.txt

# one ECO stage, logged in the ECO's folder as backend_run logs the main flow's
define eco_run
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: $(1)"
	@if /usr/bin/time -f "$(1) %e s %M KB" -a -o $(ECO_BUILD)/logs/resources.txt $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; then \
		echo "eco: $(1) done, $$(tail -1 $(ECO_BUILD)/logs/resources.txt)"; \
		grep -h "^eco: \|^timing \|^clock \|^rules \|^route " $(ECO_BUILD)/logs/$(1).log | tail -60; \
	else \
		tail -30 $(ECO_BUILD)/logs/$(1).log; echo "eco: $(1) failed, see $(ECO_BUILD)/logs/$(1).log"; rm -f $@; exit 1; \
	fi
endef

# The ECO's rules are made only in the main build, since the sub-makes below point BUILD into the ECO's folder,
# where the main flow's rules name the same files.
ifeq ($(BUILD),build/flow)

.PHONY: eco-$(ECO_NAME) eco-$(ECO_NAME)-source eco-$(ECO_NAME)-views eco-$(ECO_NAME)-changes \
	eco-$(ECO_NAME)-changes-fault eco-$(ECO_NAME)-cones eco-$(ECO_NAME)-cones-fault eco-$(ECO_NAME)-image

# release 2.0's database, the patched copy, the ECO database and its views, then its sign-off and the own checks
eco-$(ECO_NAME): eco-$(ECO_NAME)-views eco-$(ECO_NAME)-cones
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_$(ECO_NAME); \
	status=$$?; \
	$(MAKE) --no-print-directory check-own BUILD=$(ECO_BUILD) CHECKS=$(ECO_DIR)/checks \
		XPROP_ARGS="--files $(ECO_SOURCE)/files.txt" || status=1; \
	exit $$status

eco-$(ECO_NAME)-source: $(ECO_SOURCE)/files.txt

# stage inputs, hashed by content as in the main flow
INPUTS_eco_source := $(RTL_FILES) design.json tb/feed_arbiter_tb.sv $(wildcard model/*.py tests/cases/*) $(ECO_PATCHES)
INPUTS_eco_changes := $(BUILD)/synth.v $(ECO_BUILD)/synth.v scripts/eco_changes.py scripts/prove_cones.py \
	scripts/gate_netlist.py
INPUTS_eco_edit := $(BUILD)/final.odb $(ECO_DIR)/changes.txt eco/$(ECO_NAME)/patch.tcl $(BACKEND_LIBRARY) \
	flow/eco_metal.tcl
INPUTS_eco_route := $(ECO_BUILD)/eco_edit.odb $(BACKEND_LIBRARY) flow/eco_metal.tcl
INPUTS_eco_finish := $(ECO_BUILD)/eco_routed.def $(BACKEND_LIBRARY) flow/eco_metal.tcl $(BACKEND_SDC)

$(ECO_DIR)/eco_changes.hash: $(BUILD)/synth.v $(ECO_BUILD)/synth.v
$(ECO_DIR)/eco_edit.hash: $(BUILD)/final.odb $(ECO_DIR)/changes.txt
$(ECO_DIR)/eco_route.hash: $(ECO_BUILD)/eco_edit.odb
$(ECO_DIR)/eco_finish.hash: $(ECO_BUILD)/eco_routed.def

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

# synthesis of the patched RTL in the ECO's flow folder, where the views take it from
$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/files.txt FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" synth

# registers whose next state the patch changes: cones compared by structure, the rest proved by ABC
$(ECO_DIR)/changes.txt: $(ECO_DIR)/eco_changes.hash
	$(CHECK_PYTHON) scripts/eco_changes.py --released $(BUILD)/synth.v --patched $(ECO_BUILD)/synth.v \
		--out $(ECO_DIR)/changes --jobs 8 > $(ECO_DIR)/changes.log 2>&1; \
	status=$$?; grep "^eco-changes: \|^changed " $(ECO_DIR)/changes.log; \
	[ $$status -eq 0 ] && cp $(ECO_DIR)/changes/changed.txt $@

eco-$(ECO_NAME)-changes: $(ECO_DIR)/changes.txt

# the released synthesis against itself, where the search must find no change and fail
eco-$(ECO_NAME)-changes-fault: $(BUILD)/synth.v
	@$(CHECK_PYTHON) scripts/eco_changes.py --released $(BUILD)/synth.v --patched $(BUILD)/synth.v \
		--out $(ECO_DIR)/changes_fault | tee $(ECO_DIR)/changes_fault.log; \
	if grep -q "^eco-changes: FAIL " $(ECO_DIR)/changes_fault.log; then \
		echo "eco-$(ECO_NAME)-changes-fault: failed on an unchanged design, as it must"; \
	else \
		echo "eco-$(ECO_NAME)-changes-fault: found a change where there is none"; exit 1; \
	fi

# the patch on spare cells of release 2.0's final database, its nets routed with every other wire held, and the
# new wiring written into the edited database
$(ECO_BUILD)/eco_edit.odb: $(ECO_DIR)/eco_edit.hash
	$(call eco_run,eco_edit,env $(ECO_ENV) ECO_STEP=edit $(OPENROAD) flow/eco_metal.tcl)

$(ECO_BUILD)/eco_routed.def: $(ECO_DIR)/eco_route.hash
	$(call eco_run,eco_route,env $(ECO_ENV) ECO_STEP=route $(OPENROAD) flow/eco_metal.tcl)

$(ECO_BUILD)/final.odb: $(ECO_DIR)/eco_finish.hash
	$(call eco_run,eco_finish,env $(ECO_ENV) ECO_STEP=finish $(OPENROAD) flow/eco_metal.tcl)

# GDS and views by the main rules on the ECO's folder, where the database comes from the rule above and not from
# the main flow's finish stage, whose hash is therefore taken as old; the abstract must keep release 2.0's pins and
# outline
eco-$(ECO_NAME)-views: $(BUILD)/views.checked $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" -o $(ECO_BUILD)/finish.hash \
		-o $(ECO_BUILD)/synth.hash -o $(ECO_BUILD)/synth.v views
	python3 -B scripts/compare_abstract.py $(BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef

# the die with the used spares and the rewired nets, and the change up close
eco-$(ECO_NAME)-image: $(ECO_BUILD)/final.odb
	$(call eco_run,image,env $(ECO_ENV) QT_QPA_PLATFORM=offscreen FLOW_THREADS=4 $(OPENROAD) flow/eco_metal_image.tcl)
	@ls $(ECO_BUILD)/eco_metal.png $(ECO_BUILD)/eco_metal_detail.png

# next states of the changed registers in the ECO's netlist against the patched RTL's synthesis
CONES_ARGUMENTS = --gold $(ECO_BUILD)/synth.v --points $(ECO_DIR)/changes.txt --hold scan_en=0 --timeout 900 --jobs 4

eco-$(ECO_NAME)-cones: $(ECO_BUILD)/final.odb $(ECO_DIR)/changes.txt
	$(CHECK_PYTHON) scripts/prove_cones.py $(CONES_ARGUMENTS) --gate $(ECO_BUILD)/final.v --out $(ECO_DIR)/cones

# the same proof on the ECO's netlist with the patch's late input tied to its drop input, which must differ
eco-$(ECO_NAME)-cones-fault: $(ECO_BUILD)/final.odb $(ECO_DIR)/changes.txt
	@mkdir -p $(ECO_DIR)/cones_fault
	@$(CHECK_PYTHON) scripts/plant_fault.py eco-patch-input $(ECO_BUILD)/final.v $(ECO_DIR)/cones_fault/final.v
	@$(CHECK_PYTHON) scripts/prove_cones.py $(CONES_ARGUMENTS) --gate $(ECO_DIR)/cones_fault/final.v \
		--out $(ECO_DIR)/cones_fault | tee $(ECO_DIR)/cones_fault/proof.txt; \
	if grep -q " differ$$" $(ECO_DIR)/cones_fault/proof.txt; then \
		echo "eco-$(ECO_NAME)-cones-fault: failed on the planted change, as it must"; \
	else \
		echo "eco-$(ECO_NAME)-cones-fault: the planted change was not found"; exit 1; \
	fi

endif
