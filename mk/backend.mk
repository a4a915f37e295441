BACKEND_LIBRARY := $(LIBRARY) flow/backend.tcl
BACKEND_SDC := constraints/$(DESIGN)_flow.sdc /opt/signoff/sdc.tcl
VIEW_CORNERS := SS TT FF
GDS_FILES := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: cts grt route eco final gds views backend-timing backend-image

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views.checked

# stage inputs; each hash covers the upstream database, so a new placement reaches every later stage
INPUTS_cts := $(BUILD)/place.odb $(BACKEND_LIBRARY) flow/$(DESIGN)/cts.tcl $(BACKEND_SDC)
INPUTS_grt := $(BUILD)/cts.odb $(BACKEND_LIBRARY) flow/$(DESIGN)/route.tcl $(BACKEND_SDC)
INPUTS_route := $(BUILD)/grt.odb $(BACKEND_LIBRARY) flow/$(DESIGN)/route.tcl flow/$(DESIGN)/pin_access.tcl $(BACKEND_SDC)
INPUTS_eco := $(BUILD)/route.odb $(BACKEND_LIBRARY) flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/pin_access.tcl $(BACKEND_SDC)
INPUTS_finish := $(BUILD)/eco.odb $(BACKEND_LIBRARY) flow/$(DESIGN)/finish.tcl $(BACKEND_SDC)
INPUTS_views := $(BUILD)/final.odb $(BACKEND_LIBRARY) flow/write_views.tcl flow/constraint_view.tcl flow/timing_view.tcl \
	/opt/signoff/sdc.tcl $(foreach mode,$(MODES),constraints/$(DESIGN)_$(mode).sdc) signoff/$(DESIGN).limits.toml

$(BUILD)/cts.hash: $(BUILD)/place.odb
$(BUILD)/grt.hash: $(BUILD)/cts.odb
$(BUILD)/route.hash: $(BUILD)/grt.odb
$(BUILD)/eco.hash: $(BUILD)/route.odb
$(BUILD)/finish.hash: $(BUILD)/eco.odb
$(BUILD)/views.hash: $(BUILD)/final.odb

# one stage: its log, its wall time and peak memory, and the log's end when it fails; a stage that fails
# after writing its database loses it, so that make runs the stage again
define backend_run
	@mkdir -p $(BUILD)/logs
	@echo "flow: $(1)"
	@if /usr/bin/time -f "$(1) %e s %M KB" -a -o $(BUILD)/logs/resources.txt $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
		echo "flow: $(1) done, $$(tail -1 $(BUILD)/logs/resources.txt)"; \
		grep -h "^timing \|^clock \|^area \|^rules \|^route " $(BUILD)/logs/$(1).log | tail -40; \
	else \
		tail -30 $(BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(BUILD)/logs/$(1).log"; rm -f $@; exit 1; \
	fi
endef

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call backend_run,cts,$(OPENROAD) flow/$(DESIGN)/cts.tcl)

$(BUILD)/grt.odb: $(BUILD)/grt.hash
	$(call backend_run,grt,env ROUTE_STEP=global $(OPENROAD) flow/$(DESIGN)/route.tcl)

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call backend_run,route,env ROUTE_STEP=detailed $(OPENROAD) flow/$(DESIGN)/route.tcl)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call backend_run,eco,$(OPENROAD) flow/$(DESIGN)/eco.tcl)

$(BUILD)/final.odb: $(BUILD)/finish.hash
	$(call backend_run,finish,$(OPENROAD) flow/$(DESIGN)/finish.tcl)

# the stream keeps the cells as instances; the fakeram and fakeregfile macros have no layout
$(BUILD)/final.gds: $(BUILD)/final.odb
	@rm -f $@
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $$(cat $(BUILD)/final.lefs) --reference-dir $(BUILD)
	$(call backend_run,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@test -s $@

# hand-off views of the final database
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.v _lvs.v _synth.v .spef .lef _sram_power.txt) \
	$(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_lvs.v $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_sram_power.txt &: $(BUILD)/views.hash
	$(call backend_run,view_design,$(OPENROAD) flow/write_views.tcl)

$(VIEWS)/$(DESIGN)_synth.v: $(BUILD)/synth.v
	@mkdir -p $(@D)
	cp $< $@

# the kit has one set of extraction rules, so the finish stage's extraction serves every corner
$(VIEWS)/$(DESIGN).spef: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.spef $@

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/views.hash
	$(call backend_run,view_$*,env VIEW_MODE=$* $(OPENROAD) flow/constraint_view.tcl)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views.hash
	$(call backend_run,view_$*,env VIEW_CORNER=$* $(OPENROAD) flow/timing_view.tcl)

# every view read back once: the abstract and the Liberty views against the database, each mode's constraints
# against the final netlist, and the abstract's pins, size and layers against release 1.1's
$(BUILD)/views.checked: $(BUILD)/final.odb $(BUILD)/final.gds $(VIEW_FILES) scripts/check_views.tcl \
		scripts/check_view_constraints.tcl scripts/compare_abstract.py signoff/abstract_release_1.1.txt
	$(call backend_run,check_views,$(OPENROAD) scripts/check_views.tcl)
	$(call backend_run,check_views_func,env VIEW_MODE=func $(OPENROAD) scripts/check_view_constraints.tcl)
	$(call backend_run,check_views_shift,env VIEW_MODE=shift $(OPENROAD) scripts/check_view_constraints.tcl)
	$(call backend_run,check_views_capture,env VIEW_MODE=capture $(OPENROAD) scripts/check_view_constraints.tcl)
	@grep -h "^files: \|^abstract: \|^liberty: \|^parasitics: \|^constraints: " $(BUILD)/logs/check_views*.log
	python3 -B scripts/compare_abstract.py signoff/abstract_release_1.1.txt $(VIEWS)/$(DESIGN).lef
	@touch $@

# timing of every mode at SS and FF, and of the functional mode at TT, on a stage's database: seven
# sessions of one thread. Global routing leaves its estimate for each corner, and TT takes the SS one
backend-timing: $(foreach stage,$(TIMING_STAGES),$(BUILD)/$(stage).odb)
	@status=0; \
	for stage in $(TIMING_STAGES); do \
		for mode in $(MODES); do for corner in SS FF $$([ $$mode = func ] && echo TT); do \
			TIMING_STAGE=$$stage TIMING_MODE=$$mode TIMING_CORNER=$$corner FLOW_THREADS=1 \
				TIMING_PARASITICS=$$(case $$stage in cts) echo placement;; grt) echo $(CURDIR)/$(BUILD)/grt_$$([ $$corner = FF ] && echo FF || echo SS).spef;; *) echo $(CURDIR)/$(BUILD)/$$stage.spef;; esac) \
				$(OPENROAD) flow/mode_timing.tcl > $(BUILD)/logs/timing_$${stage}_$${mode}_$$corner.log 2>&1 & \
		done; done; \
		for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	grep -h "^timing \|^clock \|^rules " $(foreach stage,$(TIMING_STAGES),$(foreach mode,$(MODES),$(BUILD)/logs/timing_$(stage)_$(mode)_*.log)) \
		> $(BUILD)/reports/modes.rpt; \
	cat $(BUILD)/reports/modes.rpt; \
	if [ $$status -ne 0 ]; then echo "flow: mode timing failed, see $(BUILD)/logs/timing_*.log"; exit 1; fi


backend-image: $(BUILD)/route.odb
	$(call backend_run,image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=route $(OPENROAD) flow/route_image.tcl)
