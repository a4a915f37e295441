# every stage to GDS and the hand-off views, then the sign-off command and the own checks;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv (a release run, never CI)
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN); \
	status=$$?; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status
