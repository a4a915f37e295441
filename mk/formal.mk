FORMAL ?= build/formal
FORMAL_PROOFS := formal-entry-words formal-entry-region formal-rebuilt-cut formal-scan-out

# one sby task; the target passes only on the status given, so an error, a time-out or an undecided proof fails
define formal_task
	@mkdir -p $(FORMAL)
	@start=$$(date +%s); \
	sby -f -d $(FORMAL)/$(1) formal/$(2).sby $(3) > $(FORMAL)/$(1).log 2>&1; \
	status=$$(cut -d ' ' -f 1 $(FORMAL)/$(1)/status 2>/dev/null); \
	echo "formal: $(1) $${status:-ERROR} in $$(( $$(date +%s) - start )) s, see $(FORMAL)/$(1).log"; \
	[ "$$status" = "$(4)" ]
endef

.PHONY: formal formal-selftest $(FORMAL_PROOFS)

# mutant equivalence proofs, one after the other, each on at most two solver processes
formal:
	@failed=""; \
	for target in $(FORMAL_PROOFS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: FAIL$$failed"; exit 1; fi; \
	echo "formal: PASS $(words $(FORMAL_PROOFS)) proofs"

formal-entry-words:
	$(call formal_task,entry_words,radio_path,entry_words,PASS)

formal-entry-region:
	$(call formal_task,entry_region,radio_path,entry_region,PASS)

formal-rebuilt-cut:
	$(call formal_task,rebuilt_cut,rebuilt_copy,,PASS)

# the scan outputs low whatever drives their gates' A pins (mutants at test_mode there), by a SAT proof in Yosys;
# the target passes only on the proof's own line, so an error or an undecided proof fails
define scan_out_task
	@mkdir -p $(FORMAL)
	@start=$$(date +%s); \
	env $(2) FORMAL_OUT=$(FORMAL)/$(1) DESIGN=$(DESIGN) FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(FORMAL)/lib_build \
		yosys -c formal/scan_out.tcl > $(FORMAL)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^scan_out: PROVED " $(FORMAL)/$(1).log; then result=PASS; \
	elif grep -q "SAT proof finished - model found: FAIL" $(FORMAL)/$(1).log; then result=FAIL; else result=ERROR; fi; \
	echo "formal: $(1) $$result in $$(( $$(date +%s) - start )) s, see $(FORMAL)/$(1).log"; \
	[ "$$result" = "$(3)" ]
endef

formal-scan-out:
	$(call scan_out_task,scan_out,SCAN_OUT_CUT=1,PASS)

# the d_cut mutant in the radio copy engine, where the slot status is not tied off, must be refuted at the outputs
formal-selftest:
	$(call formal_task,radio_cut,radio_path,radio_cut,FAIL)
	@if grep -q "failed assertion radio_path_miter.outputs_equal" $(FORMAL)/radio_cut.log; then \
		echo "formal-selftest: PASS, the outputs differ on the planted mutant"; \
	else \
		echo "formal-selftest: FAIL, no output difference reported"; exit 1; \
	fi
	$(call scan_out_task,scan_out_b_free,SCAN_OUT_CUT=1 SCAN_OUT_B=free,FAIL)
	@echo "formal-selftest: PASS, scan outputs with free B pins are refuted"
