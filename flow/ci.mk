# Continuous integration and sign-off

.PHONY: ci signoff
ci:
	$(PYTHON) scripts/run_ci.py

# Every level from RTL to GDS, the sign-off command at each level, then the
# project's own checks. Each part runs even when an earlier one fails, and
# the target fails if any did.
signoff:
	@failed=0; \
	for goal in signoff-tile signoff-top check-floorplan check-scan check-xprop-netlist gatebench targets; do \
	  echo "signoff: make $$goal"; \
	  $(MAKE) $$goal CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_1_final || { echo "signoff: $$goal failed"; failed=1; }; \
	done; \
	exit $$failed
