# CHECKS
# Each sign-off run gets its own output folder, since a run empties the folder it writes to.
SIGNOFF_CONFIG := signoff/altair_bse.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci function early signoff-lock

signoff-lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

ci:
	scripts/ci_steps.sh function synth floorplan place check-floorplan equivalence early
