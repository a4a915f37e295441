CHECKS := build/checks
CHECK_PYTHON := python3 -B
CHECK_STAGE ?= final
CHECK_ODB ?= $(BUILD)/$(CHECK_STAGE).odb

# a .v is read as it is; from a .odb openroad writes the netlist into build/checks first
OCC_NETLIST ?= $(CHECK_ODB)
SCAN_NETLIST ?= $(CHECK_ODB)
TRACE_NETLIST ?= $(CHECK_ODB)
VT_DESIGN ?= $(CHECK_ODB)
CLOCKS_ODB ?= $(CHECK_ODB)
CLOCKS_FAULT_ODB ?= $(BUILD)/place.odb
SCAN_ENABLE_ODB ?= $(CHECK_ODB)
SCAN_ENABLE_SPEF ?= $(BUILD)/$(CHECK_STAGE).spef
# multiplies every scan-enable bound; a knob for planting a fault, never set in a real check
SCAN_ENABLE_BOUND_SCALE ?= 1

XPROP_ARGS ?=

# check-spares reads the placed database, where the spares are inserted, whatever the stage of the others
OWN_CHECKS := check-xprop check-occ check-scan check-capture-trace check-vt check-clocks check-scan-enable check-spares \
	check-drc

.PHONY: check-own check-own-faults $(OWN_CHECKS) $(addsuffix -fault,$(OWN_CHECKS))

# one after the other, to stay within four threads
check-own:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: FAIL$$failed"; exit 1; fi; \
	echo "check-own: PASS $(words $(OWN_CHECKS)) checks"

check-xprop:
	@$(CHECK_PYTHON) scripts/check_xprop.py $(XPROP_ARGS) --out $(CHECKS)/xprop

check-occ:
	@$(CHECK_PYTHON) scripts/check_occ.py $(OCC_NETLIST) --out $(CHECKS)/occ

check-scan:
	@$(CHECK_PYTHON) scripts/check_scan.py $(SCAN_NETLIST) --out $(CHECKS)/scan

check-capture-trace:
	@$(CHECK_PYTHON) scripts/check_capture_trace.py $(TRACE_NETLIST) --out $(CHECKS)

check-vt:
	@mkdir -p $(CHECKS)
	@VT_DESIGN=$(VT_DESIGN) FLOW_THREADS=4 $(OPENROAD) scripts/check_vt.tcl > $(CHECKS)/vt.log 2>&1; \
	status=$$?; \
	grep "^vt: " $(CHECKS)/vt.log || echo "vt: FAIL could not run, see $(CHECKS)/vt.log"; \
	[ $$status -eq 0 ] && grep -q "^vt: PASS " $(CHECKS)/vt.log

check-clocks:
	@$(CHECK_PYTHON) scripts/check_clocks.py $(CLOCKS_ODB) --out $(CHECKS)/clocks

check-scan-enable:
	@mkdir -p $(CHECKS)/scan_enable
	@SCAN_ENABLE_ODB=$(SCAN_ENABLE_ODB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_OUT=$(CHECKS)/scan_enable \
		SCAN_ENABLE_BOUND_SCALE=$(SCAN_ENABLE_BOUND_SCALE) FLOW_THREADS=2 \
		$(OPENROAD) scripts/check_scan_enable.tcl > $(CHECKS)/scan_enable.log 2>&1; \
	status=$$?; \
	grep "^scan-enable: " $(CHECKS)/scan_enable.log || echo "scan-enable: FAIL could not run, see $(CHECKS)/scan_enable.log"; \
	[ $$status -eq 0 ] && [ $$(grep -c "^scan-enable: group .* endpoints.*, worst " $(CHECKS)/scan_enable.log) -eq 4 ] \
		&& grep -q "^scan-enable: PASS " $(CHECKS)/scan_enable.log

# each check on a copy with one planted fault: the target passes only when the check fails
define expect_failure
	@if $(1); then echo "$(2): the check passed a faulty input"; exit 1; else echo "$(2): failed on the planted fault, as it must"; fi
endef

check-own-faults:
	@failed=""; \
	for target in $(addsuffix -fault,$(OWN_CHECKS)); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own-faults: FAIL$$failed"; exit 1; fi; \
	echo "check-own-faults: PASS every check failed on its fault"

check-xprop-fault:
	@$(CHECK_PYTHON) scripts/plant_fault.py reset-dropped - $(CHECKS)/faults/rtl
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_xprop.py --files $(CHECKS)/faults/rtl/files.txt --out $(CHECKS)/faults/xprop,check-xprop-fault)

check-occ-fault:
	@$(CHECK_PYTHON) scripts/plant_fault.py occ-gate-open $(OCC_NETLIST) $(CHECKS)/faults/occ_gate_open.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_occ.py $(CHECKS)/faults/occ_gate_open.v --out $(CHECKS)/faults/occ,check-occ-fault)

check-scan-fault:
	@$(CHECK_PYTHON) scripts/plant_fault.py scan-enable-low $(SCAN_NETLIST) $(CHECKS)/faults/scan_enable_low.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_scan.py $(CHECKS)/faults/scan_enable_low.v --out $(CHECKS)/faults/scan,check-scan-fault)

check-capture-trace-fault:
	@$(CHECK_PYTHON) scripts/plant_fault.py raw-clock $(TRACE_NETLIST) $(CHECKS)/faults/raw_clock.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_capture_trace.py $(CHECKS)/faults/raw_clock.v --out $(CHECKS)/faults,check-capture-trace-fault)

check-vt-fault:
	@$(CHECK_PYTHON) scripts/plant_fault.py slvt $(VT_DESIGN) $(CHECKS)/faults/slvt.v
	$(call expect_failure,$(MAKE) --no-print-directory check-vt VT_DESIGN=$(CHECKS)/faults/slvt.v CHECKS=$(CHECKS)/faults,check-vt-fault)

# bounds a twentieth of the specification's, which no buffered scan_en net meets
check-scan-enable-fault:
	$(call expect_failure,$(MAKE) --no-print-directory check-scan-enable SCAN_ENABLE_BOUND_SCALE=0.05 CHECKS=$(CHECKS)/faults,check-scan-enable-fault)

# the placed database has no clock tree yet, so its clocks miss both limits
check-clocks-fault:
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_clocks.py $(CLOCKS_FAULT_ODB) --out $(CHECKS)/faults/clocks,check-clocks-fault)

# spare cells on the placed design against the spare settings
SPARES_ODB ?= $(BUILD)/place.odb

.PHONY: check-spares check-spares-fault spares-fit spares-fit-fault spares-image

check-spares: $(SPARES_ODB)
	@mkdir -p $(CHECKS)
	@SPARES_ODB=$(SPARES_ODB) FLOW_THREADS=4 $(OPENROAD) scripts/check_spares.tcl > $(CHECKS)/spares.log 2>&1; \
	status=$$?; \
	grep "^spares: " $(CHECKS)/spares.log; \
	grep -q "^spares: \(PASS\|FAIL\) " $(CHECKS)/spares.log || echo "spares: FAIL could not run, see $(CHECKS)/spares.log"; \
	[ $$status -eq 0 ] && grep -q "^spares: PASS " $(CHECKS)/spares.log

# settings that take one cluster off the merger's grid, against the placed design that has it
check-spares-fault: $(SPARES_ODB)
	@mkdir -p $(CHECKS)/faults
	@printf '%s\n' 'set entry [dict get $$spare_units merger]' \
		'dict set spare_units merger [lreplace $$entry 1 1 [expr {[lindex $$entry 1] - 1}]]' > $(CHECKS)/faults/spares_settings.tcl
	$(call expect_failure,SPARES_SETTINGS=$(CHECKS)/faults/spares_settings.tcl $(MAKE) --no-print-directory check-spares CHECKS=$(CHECKS)/faults,check-spares-fault)

# ECO 1's registers and their own gates mapped onto the nearest spares of their class, a measurement without a bound
SPARES_FIT_TARGETS ?=

spares-fit: $(SPARES_ODB)
	@mkdir -p $(CHECKS)
	@SPARES_ODB=$(SPARES_ODB) SPARES_FIT_TARGETS='$(SPARES_FIT_TARGETS)' FLOW_THREADS=2 $(OPENROAD) scripts/spare_fit.tcl \
		> $(CHECKS)/spares_fit.log 2>&1; \
	status=$$?; \
	grep "^spares-fit: " $(CHECKS)/spares_fit.log; \
	grep -q "^spares-fit: \(measured\|FAIL\)" $(CHECKS)/spares_fit.log || echo "spares-fit: FAIL could not run, see $(CHECKS)/spares_fit.log"; \
	[ $$status -eq 0 ] && grep -q "^spares-fit: measured, " $(CHECKS)/spares_fit.log

# a register name that the database does not hold
spares-fit-fault: $(SPARES_ODB)
	$(call expect_failure,$(MAKE) --no-print-directory spares-fit SPARES_FIT_TARGETS='^u_event_counters.fiber_late_count' CHECKS=$(CHECKS)/faults,spares-fit-fault)

# picture of a stage's database with its spare clusters, build/flow/spares_STAGE.png
SPARES_IMAGE_STAGE ?= place

spares-image: $(BUILD)/$(SPARES_IMAGE_STAGE).odb
	@mkdir -p $(BUILD)/logs
	@IMAGE_STAGE=$(SPARES_IMAGE_STAGE) QT_QPA_PLATFORM=offscreen FLOW_THREADS=4 $(OPENROAD) flow/spare_image.tcl > $(BUILD)/logs/spares_image.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/spares_image.log; exit 1; }
	@grep "^image: " $(BUILD)/logs/spares_image.log
	@test -s $(BUILD)/spares_$(SPARES_IMAGE_STAGE).png && echo "flow: $(BUILD)/spares_$(SPARES_IMAGE_STAGE).png"

# design rules over the whole die of the final GDS: the flow's KLayout deck on every window, and the spacing rules
# at short edges that the deck leaves out, measured by the check itself
DRC_GDS ?= $(BUILD)/final.gds
DRC_ARGS ?=
# windows checked at a time, each a single-threaded KLayout session for most of its run
DRC_JOBS ?= 8
DRC_PYTHON := $${PYTHON_EXE:-python3} -B

check-drc:
	@mkdir -p $(CHECKS)/drc
	@$(DRC_PYTHON) scripts/check_drc.py $(DRC_GDS) --out $(CHECKS)/drc --jobs $(DRC_JOBS) $(DRC_ARGS) > $(CHECKS)/drc.log 2>&1; \
	status=$$?; \
	grep "^drc: " $(CHECKS)/drc.log | grep -v ": 0 places$$"; \
	grep -q "^drc: \(PASS\|FAIL\) " $(CHECKS)/drc.log || echo "drc: FAIL could not run, see $(CHECKS)/drc.log"; \
	[ $$status -eq 0 ] && grep -q "^drc: PASS " $(CHECKS)/drc.log

# a layout of three shapes: a V8 cut on no metal and an M3 pad 21 nm from a wire; the check must fail and name both
check-drc-fault:
	@mkdir -p $(CHECKS)/faults
	@$(DRC_PYTHON) scripts/check_drc.py --plant $(CHECKS)/faults/drc_planted.gds
	$(call expect_failure,$(MAKE) --no-print-directory check-drc DRC_GDS=$(CHECKS)/faults/drc_planted.gds CHECKS=$(CHECKS)/faults,check-drc-fault)
	@grep -q "^drc: FAIL .*M3.S.2 1\b.*V8.AUX.1" $(CHECKS)/faults/drc.log \
		|| { echo "check-drc-fault: the check did not name both planted faults, see $(CHECKS)/faults/drc.log"; exit 1; }
