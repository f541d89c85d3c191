# Hand-off to integration

HANDOFF_DIR      ?= build/handoff
HANDOFF_MANIFEST ?= runs/handoff_manifest.csv
HANDOFF_RUN      ?= commit $(shell git describe --always --dirty)
IR_FIXES         ?= runs/ir_fixes.rst

.PHONY: handoff

# Gather the signed-off build of both levels. The target has no
# prerequisites and rebuilds nothing, because a stage redone after sign-off
# would hand off a layout that sign-off never judged. It fails when a file
# is missing or differs from the one that sign-off read.
handoff:
	$(PYTHON) scripts/handoff.py --build $(BUILD) --tile-signoff $(TILE_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --out $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST) --run "$(HANDOFF_RUN)" --ir-fixes $(IR_FIXES)
