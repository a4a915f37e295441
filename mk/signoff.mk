# every stage to GDS and the hand-off views, then the sign-off command and the own checks
.PHONY: signoff
signoff: views
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN); \
	status=$$?; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status
