# CHECKS
# Each sign-off run gets its own output folder, since a run empties the folder it writes to.
SIGNOFF_CONFIG := signoff/altair_bse.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci design-1-0 design-1-1 design-1-2 design-1-4 model-check function early signoff signoff-run own-checks check-overflow doc-picture drc-full drc-latchup

# Closed-form cases that the reference model must reproduce.
model-check:
	python3 model/altair_bse_model.py check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# The released sources no longer change, so CI checks their lock and design files and leaves their
# benches and mutants to make signoff. The grade gets its bench, coverage and mutants, its lockstep
# against release 1.4 and its flow through placement; release 1.0's flow runs as well. Releases 1.5
# and 2.1 get their benches, coverage and mutants.
design-1-0:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/design-1-0

design-1-1: $(ECO_SRC)/.patched
	signoff run $(ECO_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/design-1-1

design-1-2: $(P12_SRC)/.patched
	signoff run $(P12_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/design-1-2

design-1-4: $(P14_SRC)/.patched
	signoff run $(P14_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/design-1-4

ci:
	scripts/ci_steps.sh model-check design-1-0 design-1-1 design-1-2 p13-design design-1-4 g133-function g133-lockstep \
		p15-function g21-function \
		proof-result-active g133-long-runs synth floorplan place check-floorplan equivalence early g133-place \
		g133-check-floorplan g133-placed-equivalence g133-early

# FULL SIGN-OFF
# Rebuilds release 1.0 to GDS from the frozen sources and signs it off, then builds the ECO of
# release 1.1 on its routed database, the power ECO of release 1.2 on 1.1's, the spare cells of
# release 1.3 on 1.2's and the fix in metal of release 1.4 on 1.3's, builds the 133 MHz grade
# (release 2.0) and the ring reset fix in metal on release 1.4 (release 1.5) and on the grade (release
# 2.1), signs each off, and runs the project's own checks of what the command does not measure on each
# ECO's layout, netlist and patched sources, the lockstep checks and the spare checks among them.
signoff-run: $(GDS)
	signoff run $(SIGNOFF_CONFIG) -j 12

own-checks: $(GDS)
	scripts/ci_steps.sh check-layout check-overflow clock-report compare-views ir xcheck scan-shift long-runs

# The kit's DRC deck with its extra rules, which a sign-off run of over 10,000 cells leaves out. It
# runs for over three hours, so it runs on demand from copies of a configuration with them on.
# DRC_CONFIG picks the release; the default is release 1.4.
DRC_CONFIG ?= $(P14_CONFIG)
DRC_NAME = $(basename $(notdir $(DRC_CONFIG)))

drc-full: $(GDS) $(ECO_GDS) $(P12_GDS) $(P13_GDS) $(P14_GDS)
	mkdir -p build/drc_full
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/altair_bse.block.toml > build/drc_full/altair_bse.block.toml
	grep -qx 'extra_rules = true' build/drc_full/altair_bse.block.toml
	sed 's|"signoff/altair_bse.block.toml"|"build/drc_full/altair_bse.block.toml"|' $(DRC_CONFIG) \
		| sed '1i name = "$(DRC_NAME)"' > build/drc_full/$(DRC_NAME).toml
	grep -q '"build/drc_full/altair_bse.block.toml"' build/drc_full/$(DRC_NAME).toml
	signoff run build/drc_full/$(DRC_NAME).toml --only drc -j 6 --out $(SIGNOFF_OUT)/drc-full

# The latch-up rules LU.c and LU.c1, which did not finish flat within the check's time-out, run here
# tile by tile with the kit's own deck, twelve tiles at a time (about 20 minutes). DRC_GDS picks the
# layout; the default is release 1.4's.
DRC_GDS ?= $(P14_GDS)

drc-latchup: $(GDS) $(ECO_GDS) $(P12_GDS) $(P13_GDS) $(P14_GDS)
	$${PYTHON_EXE:?} scripts/latchup_tiles.py --gds $(DRC_GDS) \
		--deck $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
		--work $(BUILD)/latchup --jobs 12 | tee $(BUILD)/latchup.txt; exit $${PIPESTATUS[0]}

# No overflow at any global route: the first one and each incremental one after repair.
check-overflow: $(ROUTE_ODB)
	python3 scripts/check_overflow.py $(BUILD)/logs/ihp-sg13g2/altair_bse/base/5_1_grt.log

signoff:
	scripts/ci_steps.sh signoff-run eco-signoff-run eco-own-checks p12-signoff-run p12-own-checks p13-signoff-run \
		p13-own-checks p14-signoff-run p14-own-checks g133-signoff-run g133-own-checks p15-signoff-run p15-own-checks \
		g21-signoff-run g21-own-checks

# README PICTURE
doc/layout.png: $(ROUTE_ODB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/5_route.def PICTURE_PNG=$@ \
		PICTURE_RESOLUTION=3.5 openroad -exit flow/picture.tcl

doc-picture: doc/layout.png
