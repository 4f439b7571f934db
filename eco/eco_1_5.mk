# RELEASE 1.5: THE UPDATE TOGGLE KEEPS A FLIP THROUGH THE ASSERTION OF RING_RST_N
# Release 1.5 applies eco/rtl_1_5.patch and eco/tb_1_5.patch on top of release 1.4's patches to a copy of
# the frozen sources and resynthesizes the copy with the same script. On release 1.4's routed database,
# in metal alone, the toggle's reset pin moves to a tie-high net and its data pin is gated with
# ring_rst_n by free spares (eco/fix_1_5.v, cut eco/fix_1_5.json). The 133 MHz grade takes the same
# change as release 2.1 (grade/eco_2_1.mk).
P15 := $(ROOT)/build/eco_1_5
P15_SRC := $(P15)/src
P15_PATCHES := $(P14_PATCHES) eco/rtl_1_5.patch eco/tb_1_5.patch
P15_RTL_FILES := $(patsubst rtl/%,$(P15_SRC)/rtl/%,$(RTL_FILES))
P15_CONFIG := signoff/altair_bse_1_5.toml

.PHONY: p15-sources p15-synth p15-function p15-cone p15-cone-fault p15-plan p15-plan-timing p15-goals p15-layout \
	p15-views p15-release-views p15-equivalence p15-signoff-run p15-check-layout p15-check-overflow p15-clock-report \
	p15-compare-views p15-ir p15-xcheck p15-long-runs p15-scan-shift p15-check-spares p15-check-spares-faults \
	p15-ring-reset p15-ring-reset-before p15-own-checks p15-picture

# PATCHED SOURCES
$(STAMPS)/p15_sources.hash: FORCE
	@$(call stamp,$@,$(RTL_FILES) tb/altair_bse_tb.sv $(P15_PATCHES),)

$(P15_SRC)/.patched: $(STAMPS)/p15_sources.hash
	rm -rf $(P15_SRC) && mkdir -p $(P15_SRC)
	cp -r rtl tb $(P15_SRC)/
	$(foreach patch,$(P15_PATCHES),patch -d $(P15_SRC) -p1 --no-backup-if-mismatch -s < $(ROOT)/$(patch) &&) true
	touch $@

p15-sources: $(P15_SRC)/.patched

# SYNTHESIS OF THE PATCHED COPY
P15_SYNTH_DIR := $(P15)/synth
P15_SYNTH_NETLIST := $(P15_SYNTH_DIR)/altair_bse.v

$(STAMPS)/p15_synth.hash: $(P15_SRC)/.patched FORCE
	@$(call stamp,$@,$(P15_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/func.sdc,$(SYNTH_TOOL_VERSION))

$(P15_SYNTH_NETLIST): RTL_FILES = $(P15_RTL_FILES)
$(P15_SYNTH_NETLIST): $(STAMPS)/p15_synth.hash
	rm -rf $(P15_SYNTH_DIR) && mkdir -p $(P15_SYNTH_DIR)
	$(call synthesize,$(P15_SYNTH_DIR))

p15-synth: $(P15_SYNTH_NETLIST)

# FUNCTION
p15-function: $(P15_SRC)/.patched
	signoff run $(P15_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/p15-function

# CONE ON THE SPARE MASTERS
# The gate between the toggle's next state and its data pin, mapped onto the spare masters alone and the
# mapping proved equal to eco/fix_1_5.v (tools/spares.mk).
P15_FIX := $(P15)/fix
P15_MAPPED := $(P15_FIX)/fix_1_5_mapped.v

$(P15_MAPPED): eco/fix_1_5.v $(P13_PLAN)
	$(MAKE) --no-print-directory spare-fix-cone FIX_DIR=$(P15_FIX) FIX_SOURCE=eco/fix_1_5.v FIX_MODULE=fix_1_5

p15-cone: $(P15_MAPPED)

p15-cone-fault: $(P15_MAPPED)
	$(MAKE) --no-print-directory spare-fix-cone-swap FIX_DIR=$(P15_FIX) FIX_SOURCE=eco/fix_1_5.v FIX_MODULE=fix_1_5

# PLAN
# Free spares of release 1.4's layout bound to the mapped cells nearest the toggle, and the toggle's
# reset pin moved to the tie-high net beside it (flow/fix_cone_plan.py), before any layout run.
P15_EDITS := $(P15_FIX)/edits.txt
P15_PLAN := $(P15_FIX)/plan.json

$(P15_EDITS): $(P15_MAPPED) $(P14_GDS) eco/fix_1_5.json flow/fix_cone_plan.py flow/fix_plan.py scripts/spare_adequacy.py
	python3 flow/fix_cone_plan.py --def $(P14_RESULTS)/6_final.def --spares $(P13_SPARES) --cut eco/fix_1_5.json \
		--mapped $(P15_MAPPED) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(P14_LEFS) \
		--work $(P15_FIX)/work --edits $@ --json $(P15_PLAN) | tee $(P15_FIX)/plan.log; exit $${PIPESTATUS[0]}

p15-plan: $(P15_EDITS)

# Timing of every pin that the edits connect, from placement estimates on release 1.4's database.
P15_FIX_RUN = FIX_START=$(P14_RESULTS) FIX_EDITS=$(P15_EDITS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) \
	SRAM_LIB_DIR=$(BUILD)/libs FLOW_DIR=$(ROOT)/flow NUM_CORES=$(NUM_CORES) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

p15-plan-timing: $(P15_EDITS) flow/spare_fix.tcl
	rm -rf $(P15_FIX)/timing && mkdir -p $(P15_FIX)/timing
	$(foreach run,func:slow:$(P14_RESULTS)/6_final.sdc shift:slow:constraints/shift.sdc shift:fast:constraints/shift.sdc, \
		$(P15_FIX_RUN) FIX_OUT=$(P15_FIX)/timing FIX_ROUTE=0 FIX_CORNER=$(word 2,$(subst :, ,$(run))) \
		FIX_SDC=$(word 3,$(subst :, ,$(run))) $(call layout_script,flow/spare_fix.tcl) \
		> $(P15_FIX)/timing/$(word 1,$(subst :, ,$(run)))_$(word 2,$(subst :, ,$(run))).log 2>&1 &&) true
	python3 scripts/fix_timing.py --plan $(P15_PLAN) --log func:slow:$(P15_FIX)/timing/func_slow.log \
		--log shift:slow:$(P15_FIX)/timing/shift_slow.log --log shift:fast:$(P15_FIX)/timing/shift_fast.log \
		--out $(P15_FIX)/plan_timing.txt
	cat $(P15_FIX)/plan_timing.txt

# GOALS
# The goals of signoff/altair_bse_1_5.toml, from the plan and release 1.4's sign-off figures.
p15-goals: $(P15_EDITS)
	python3 scripts/fix_goals.py --plan $(P15_PLAN) --report $(P14_SIGNOFF_OUT)/report.json \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --margin-pct 1

# FIX ON RELEASE 1.4'S ROUTED DATABASE
P15_RESULTS := $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_5
P15_ODB := $(P15_RESULTS)/6_1_fill.odb
P15_LOG := $(P15)/fix.log

$(P15_ODB): $(P15_EDITS) flow/spare_fix.tcl flow/grt_setup.tcl
	rm -rf $(P15_RESULTS) && mkdir -p $(P15_RESULTS)
	$(P15_FIX_RUN) FIX_OUT=$(P15_RESULTS) FIX_ROUTE=1 $(call layout_script,flow/spare_fix.tcl) > $(P15_LOG) 2>&1 \
		|| { tail -30 $(P15_LOG); exit 1; }
	grep -E '^spare_fix: ' $(P15_LOG)
	grep -A12 'Layer  *Resource' $(P15_LOG) | grep -E '^Total +[0-9]+ +[0-9]+ .* 0 / +0 / +0$$'
	[ ! -s $(P15_RESULTS)/eco_drc.rpt ] && grep -q 'Found 0 net violations' $(P15_LOG) && grep -q 'Found 0 pin violations' $(P15_LOG)
	cp $(P14_RESULTS)/6_1_fill.sdc $(P15_RESULTS)/6_1_fill.sdc
	cp $(P14_RESULTS)/6_final.sdc $(P15_RESULTS)/6_final.sdc

P15_GDS := $(P15_RESULTS)/6_final.gds

$(P15_GDS): $(P15_ODB)
	$(ORFS) FLOW_VARIANT=eco_1_5 do-6_report do-gds
	RESULTS_DIR=$(P15_RESULTS) EXPORT_STAGE=6_1_fill $(call layout_script,flow/export.tcl)

p15-layout: $(P15_GDS)

# HAND-OFF VIEWS OF RELEASE 1.5
# The spare list holds the spares that are still free.
P15_VIEWS := $(P15)/views

$(P15_VIEWS)/altair_bse.lef: $(P15_GDS) $(SRAM_LIBS) flow/views.sh flow/views.tcl flow/view_sdc.tcl flow/extract_rc.tcl \
		flow/abstract_lef.py
	rm -rf $(P15_VIEWS) && mkdir -p $(P15_VIEWS)
	RESULTS_DIR=$(P15_RESULTS) VIEWS_DIR=$(P15_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(BUILD)/libs \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLAN=$(FLOORPLAN_DIR)/plan.json VIEWS_TARGET="make p15-views" \
		LAYOUT_RUN="$(call layout_script,)" flow/views.sh
	{ echo "# Generated by make p15-views from the routed layout: the free spares, name master cluster role x_um y_um orient"; \
		python3 flow/fix_plan.py --free $(P13_SPARES) --def $(P15_RESULTS)/6_final.def; } > $(P15_VIEWS)/altair_bse_spares.txt

p15-views: $(P15_VIEWS)/altair_bse.lef

p15-release-views: $(P15_VIEWS)/altair_bse.lef
	mkdir -p views_1_5
	cp $(P15_VIEWS)/altair_bse.lef $(P15_VIEWS)/altair_bse_*.lib $(P15_VIEWS)/altair_bse_spares.txt views_1_5/

# EQUIVALENCE
# The final netlist against release 1.5's patched sources.
p15-equivalence: RTL_FILES = $(P15_RTL_FILES)
p15-equivalence: $(P15_GDS) $(P15_SYNTH_NETLIST)
	$(call check_equivalence,$$(realpath -m $(P15)/equivalence),$(P15_RESULTS)/6_final.v,$(P15_SYNTH_DIR))

# SIGN-OFF OF RELEASE 1.5
P15_SIGNOFF_OUT := build/signoff/altair_bse_1_5
P15_SIGNOFF_JOBS ?= 12

p15-signoff-run: $(P15_GDS) $(P15_VIEWS)/altair_bse.lef $(P15_SYNTH_NETLIST) $(P15_SRC)/.patched
	signoff run $(P15_CONFIG) -j $(P15_SIGNOFF_JOBS) --out $(P15_SIGNOFF_OUT)

# OWN CHECKS ON RELEASE 1.5
p15-check-layout: $(P15_GDS) $(P15_VIEWS)/altair_bse.lef
	openroad -python -exit scripts/check_floorplan.py --def $(P15_RESULTS)/6_1_fill.def --outline $(FLOORPLAN_DIR)/outline.mk \
		--netlist $(P15_SYNTH_NETLIST) --config flow/config.mk --platform $(PLATFORM_DIR) \
		--abstract $(P15_VIEWS)/altair_bse.lef | tee $(P15)/check_layout.txt; exit $${PIPESTATUS[0]}
	$${PYTHON_EXE:?} scripts/check_gds_keepout.py --gds $(P15_GDS) --plan $(FLOORPLAN_DIR)/plan.json \
		| tee $(P15)/check_gds_keepout.txt; exit $${PIPESTATUS[0]}

p15-check-overflow: $(P15_ODB)
	python3 scripts/check_overflow.py $(P15_LOG)
	! test -s $(P15_RESULTS)/congestion_eco.rpt

p15-clock-report: $(P15_VIEWS)/altair_bse.lef
	$(foreach corner,slow fast typ,CLOCK_DEF=$(P15_RESULTS)/6_final.def CLOCK_SPEF=$(P15_VIEWS)/altair_bse_$(CLOCK_RC_$(corner)).spef \
		CLOCK_CORNER=$(corner) CLOCK_REPORT=$(P15)/clock_$(corner).txt PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_LIB_DIR=$(BUILD)/libs openroad -exit scripts/clock_report.tcl > $(P15)/clock_$(corner).log 2>&1 &&) true
	cat $(P15)/clock_slow.txt $(P15)/clock_fast.txt $(P15)/clock_typ.txt

p15-compare-views: $(P15_VIEWS)/altair_bse.lef
	python3 scripts/compare_views.py --views $(P15_VIEWS) --platform $(PLATFORM_DIR) --sram-libs $(BUILD)/libs \
		--signoff $(P15_SIGNOFF_OUT) --work $(P15)/compare_views | tee $(P15)/compare_views.tsv; \
		exit $${PIPESTATUS[0]}

P15_IR := $(P15)/ir

p15-ir: $(P15_GDS) flow/feed_points.py flow/ir_drop.tcl
	rm -rf $(P15_IR) && mkdir -p $(P15_IR)
	python3 flow/feed_points.py --def $(P15_RESULTS)/6_final.def --out $(P15_IR)
	grep -v '^set_driving_cell' $(P15_RESULTS)/6_final.sdc > $(P15_IR)/final.sdc
	RESULTS_DIR=$(P15_RESULTS) IR_DIR=$(P15_IR) IR_SDC=$(P15_IR)/final.sdc IR_LIBS="$(IR_LIBS)" \
		$(call layout_script,flow/ir_drop.tcl) > $(P15_IR)/ir_drop.log 2>&1
	cat $(P15_IR)/ir_drop.txt
	awk '/^VDD worst drop|^VSS worst drop/ { seen++; if ($$(NF - 4) + 0 > 3.0) bad = 1 } \
		END { if (seen != 2) { print "ir: expected a VDD and a VSS line"; exit 1 } exit bad }' $(P15_IR)/ir_drop.txt

p15-xcheck: $(P15_SRC)/.patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(P15_RTL_FILES)" XCHECK_DIR=$(P15)/xcheck

p15-long-runs: $(P15_SRC)/.patched
	$(MAKE) --no-print-directory long-runs LONG_RTL="$(P15_RTL_FILES)" LONG_TB=$(P15_SRC)/tb/altair_bse_tb.sv LONG_DIR=$(P15)/long

p15-scan-shift: $(P15_GDS)
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(P15_RESULTS) SCAN_DIR=$(P15)/scan

# THE NEW CASE ON THE NETLISTS
# The bench's ring_reset_update case on release 1.5's final netlist must pass, and on release 1.4's,
# which carries the fault, it must fail.
p15-ring-reset: $(P15_GDS) $(P15_SRC)/.patched
	$(MAKE) --no-print-directory ring-reset-netlist RR_NETLIST=$(P15_RESULTS)/6_final.v RR_TB=$(P15_SRC)/tb/altair_bse_tb.sv \
		RR_DIR=$(P15)/ring_reset RR_PERIOD=8.333

p15-ring-reset-before: $(P14_GDS) $(P15_SRC)/.patched
	! $(MAKE) --no-print-directory ring-reset-netlist RR_NETLIST=$(P14_RESULTS)/6_final.v RR_TB=$(P15_SRC)/tb/altair_bse_tb.sv \
		RR_DIR=$(P15)/ring_reset_1_4 RR_PERIOD=8.333
	grep -q '^BENCH FAIL' $(P15)/ring_reset_1_4/sim.log
	@echo "p15-ring-reset-before: the case fails on release 1.4's netlist"

# SPARE CHECK
# The spares that release 1.4's and release 1.5's plans bind must be wired, release 1.5's first in the
# merged plan; every other spare stays as release 1.3 left it.
P15_USED := $(P15_FIX)/used.json

$(P15_USED): $(P14_EDITS) $(P15_EDITS)
	python3 -c 'import json, sys; new, old = (json.load(open(path)) for path in sys.argv[1:3]); \
		used = {"registers": {**new["registers"], **old["registers"]}, "cells": new["cells"] + old["cells"], \
		"scan_edits": new["scan_edits"] + old["scan_edits"], "nets": {**new["nets"], **old["nets"]}}; \
		json.dump(used, open(sys.argv[3], "w"), indent=1)' $(P15_PLAN) $(P14_PLAN) $@

p15-check-spares: $(P15_GDS) $(P13_PLAN) $(P15_USED)
	$(P13_SPARE_CHECK) --def $(P15_RESULTS)/6_final.def --spares $(P13_SPARES) --used $(P15_USED) \
		| tee $(P15)/check_spares.txt; exit $${PIPESTATUS[0]}

p15-check-spares-faults: $(P15_GDS) $(P13_PLAN) $(P15_USED)
	rm -rf $(P15)/spare_faults && mkdir -p $(P15)/spare_faults
	python3 scripts/spare_faults.py --def $(P15_RESULTS)/6_final.def --spares $(P13_SPARES) --plan $(P13_PLAN) \
		--floorplan $(FLOORPLAN_DIR)/plan.json --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --used $(P15_USED) \
		--out $(P15)/spare_faults
	while read -r name def spares used expect; do \
		$(P13_SPARE_CHECK) --def $$def --spares $$spares --used $$used > $(P15)/spare_faults/$$name.txt 2>&1; status=$$?; \
		[ $$status -eq 1 ] || { echo "$$name: check_spares exited $$status, not 1"; exit 1; }; \
		grep -qF -- "MISS $$expect" $(P15)/spare_faults/$$name.txt || { echo "$$name: no miss '$$expect'"; exit 1; }; \
		echo "$$name: check_spares fails with '$$expect'"; \
	done < $(P15)/spare_faults/faults.txt
	rm -f $(P15)/spare_faults/*.def

p15-own-checks: $(P15_GDS)
	scripts/ci_steps.sh p15-check-layout p15-check-overflow p15-clock-report p15-compare-views p15-ir p15-xcheck \
		p15-long-runs p15-scan-shift p15-equivalence p15-lockstep-netlist p15-ring-reset p15-ring-reset-before \
		p15-lockstep-mutant p15-check-spares p15-check-spares-faults p15-cone-fault

# PICTURE
# The used spares and the fix's new nets beside the ring's registers.
doc/fix_1_5.png: $(P15_GDS) $(P15_EDITS) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(P15_RESULTS)/6_final.def PICTURE_PNG=$@ \
		PICTURE_NAMES="$$(python3 -c 'import json,sys; p=json.load(open(sys.argv[1])); \
		print(" ".join(sorted({c["spare"] for c in p["cells"]} | {"u_ring.update_toggle$$_DFFE_PN0P_"})))' $(P15_PLAN))" \
		PICTURE_PREFIX=spare_c00_06_ PICTURE_NETS='fix15_*' PICTURE_AREA="0 880 160 1040" PICTURE_RESOLUTION=0.25 openroad -gui -exit flow/eco_picture.tcl

p15-picture: doc/fix_1_5.png
