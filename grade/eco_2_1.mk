# RELEASE 2.1: THE 133 MHZ GRADE WITH RELEASE 1.5'S FIX
# The grade's sources with eco/rtl_1_5.patch and eco/tb_1_5.patch, resynthesized with the grade's
# constraints; on the grade's final database (release 2.0), in metal alone, the toggle's reset pin
# moves to a tie-high net and its data pin is gated with ring_rst_n by free spares, as in release 1.5
# (cut grade/fix_2_1.json, the same cone eco/fix_1_5.v).
G21 := $(ROOT)/build/release_2_1
G21_SRC := $(G21)/src
G21_PATCHES := $(G133_PATCHES) eco/rtl_1_5.patch eco/tb_1_5.patch
G21_RTL_FILES := $(patsubst rtl/%,$(G21_SRC)/rtl/%,$(RTL_FILES))
G21_CONFIG := signoff/altair_bse_2_1.toml

.PHONY: g21-sources g21-synth g21-function g21-cone g21-cone-fault g21-plan g21-plan-timing g21-goals g21-layout \
	g21-views g21-release-views g21-equivalence g21-signoff-run g21-check-layout g21-check-overflow g21-clock-report \
	g21-compare-views g21-ir g21-xcheck g21-long-runs g21-scan-shift g21-check-spares g21-check-spares-faults \
	g21-ring-reset g21-ring-reset-before g21-own-checks g21-picture

# PATCHED SOURCES
$(STAMPS)/g21_sources.hash: FORCE
	@$(call stamp,$@,$(RTL_FILES) tb/altair_bse_tb.sv $(G21_PATCHES),)

$(G21_SRC)/.patched: $(STAMPS)/g21_sources.hash
	rm -rf $(G21_SRC) && mkdir -p $(G21_SRC)
	cp -r rtl tb $(G21_SRC)/
	$(foreach patch,$(G21_PATCHES),patch -d $(G21_SRC) -p1 --no-backup-if-mismatch -s < $(ROOT)/$(patch) &&) true
	touch $@

g21-sources: $(G21_SRC)/.patched

# SYNTHESIS OF THE PATCHED COPY, WITH THE GRADE'S CONSTRAINTS
G21_SYNTH_DIR := $(G21)/synth
G21_SYNTH_NETLIST := $(G21_SYNTH_DIR)/altair_bse.v

$(STAMPS)/g21_synth.hash: $(G21_SRC)/.patched FORCE
	@$(call stamp,$@,$(G21_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/grade_133/flow.sdc constraints/grade_133/func.sdc,$(SYNTH_TOOL_VERSION))

$(G21_SYNTH_NETLIST): RTL_FILES = $(G21_RTL_FILES)
$(G21_SYNTH_NETLIST): $(STAMPS)/g21_synth.hash
	rm -rf $(G21_SYNTH_DIR) && mkdir -p $(G21_SYNTH_DIR)
	SYNTH_SDC=constraints/grade_133/flow.sdc $(call synthesize,$(G21_SYNTH_DIR))

g21-synth: $(G21_SYNTH_NETLIST)

# FUNCTION
g21-function: $(G21_SRC)/.patched
	signoff run $(G21_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/g21-function

# CONE ON THE SPARE MASTERS
G21_FIX := $(G21)/fix
G21_MAPPED := $(G21_FIX)/fix_1_5_mapped.v

$(G21_MAPPED): eco/fix_1_5.v $(G133_SPARE_PLAN)
	$(MAKE) --no-print-directory spare-fix-cone FIX_DIR=$(G21_FIX) FIX_SOURCE=eco/fix_1_5.v FIX_MODULE=fix_1_5 \
		SPARE_PLAN=$(G133_SPARE_PLAN)

g21-cone: $(G21_MAPPED)

g21-cone-fault: $(G21_MAPPED)
	$(MAKE) --no-print-directory spare-fix-cone-swap FIX_DIR=$(G21_FIX) FIX_SOURCE=eco/fix_1_5.v FIX_MODULE=fix_1_5

# PLAN
# Free spares of the grade's layout bound to the mapped cells nearest the toggle, and the toggle's reset
# pin moved to the tie-high net beside it, before any layout run.
G21_EDITS := $(G21_FIX)/edits.txt
G21_PLAN := $(G21_FIX)/plan.json

$(G21_EDITS): $(G21_MAPPED) $(G133_GDS) grade/fix_2_1.json flow/fix_cone_plan.py flow/fix_plan.py scripts/spare_adequacy.py
	python3 flow/fix_cone_plan.py --def $(G133_FINAL)/6_final.def --spares $(G133_SPARES) --cut grade/fix_2_1.json \
		--mapped $(G21_MAPPED) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(P14_LEFS) \
		--work $(G21_FIX)/work --edits $@ --json $(G21_PLAN) | tee $(G21_FIX)/plan.log; exit $${PIPESTATUS[0]}

g21-plan: $(G21_EDITS)

G21_FIX_RUN = FIX_START=$(G133_FINAL) FIX_EDITS=$(G21_EDITS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) \
	SRAM_LIB_DIR=$(G133)/flow/libs FLOW_DIR=$(ROOT)/flow NUM_CORES=$(NUM_CORES) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

g21-plan-timing: $(G21_EDITS) flow/spare_fix.tcl
	rm -rf $(G21_FIX)/timing && mkdir -p $(G21_FIX)/timing
	$(foreach run,func:slow:$(G133_FINAL)/6_final.sdc shift:slow:constraints/grade_133/shift.sdc shift:fast:constraints/grade_133/shift.sdc, \
		$(G21_FIX_RUN) FIX_OUT=$(G21_FIX)/timing FIX_ROUTE=0 FIX_CORNER=$(word 2,$(subst :, ,$(run))) \
		FIX_SDC=$(word 3,$(subst :, ,$(run))) $(call layout_script,flow/spare_fix.tcl) \
		> $(G21_FIX)/timing/$(word 1,$(subst :, ,$(run)))_$(word 2,$(subst :, ,$(run))).log 2>&1 &&) true
	python3 scripts/fix_timing.py --plan $(G21_PLAN) --log func:slow:$(G21_FIX)/timing/func_slow.log \
		--log shift:slow:$(G21_FIX)/timing/shift_slow.log --log shift:fast:$(G21_FIX)/timing/shift_fast.log \
		--out $(G21_FIX)/plan_timing.txt
	cat $(G21_FIX)/plan_timing.txt

# GOALS
# The goals of signoff/altair_bse_2_1.toml, from the plan and the grade's sign-off figures.
g21-goals: $(G21_EDITS)
	python3 scripts/fix_goals.py --plan $(G21_PLAN) --report $(G133_SIGNOFF_OUT)/report.json \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --margin-pct 1

# FIX ON THE GRADE'S ROUTED DATABASE
G21_RESULTS := $(G133)/flow/results/ihp-sg13g2/altair_bse/fix_2_1
G21_ODB := $(G21_RESULTS)/6_1_fill.odb
G21_LOG := $(G21)/fix.log

$(G21_ODB): $(G21_EDITS) flow/spare_fix.tcl flow/grt_setup.tcl
	rm -rf $(G21_RESULTS) && mkdir -p $(G21_RESULTS)
	$(G21_FIX_RUN) FIX_OUT=$(G21_RESULTS) FIX_ROUTE=1 $(call layout_script,flow/spare_fix.tcl) > $(G21_LOG) 2>&1 \
		|| { tail -30 $(G21_LOG); exit 1; }
	grep -E '^spare_fix: ' $(G21_LOG)
	grep -A12 'Layer  *Resource' $(G21_LOG) | grep -E '^Total +[0-9]+ +[0-9]+ .* 0 / +0 / +0$$'
	[ ! -s $(G21_RESULTS)/eco_drc.rpt ] && grep -q 'Found 0 net violations' $(G21_LOG) && grep -q 'Found 0 pin violations' $(G21_LOG)
	cp $(G133_FINAL)/6_1_fill.sdc $(G21_RESULTS)/6_1_fill.sdc
	cp $(G133_FINAL)/6_final.sdc $(G21_RESULTS)/6_final.sdc

G21_GDS := $(G21_RESULTS)/6_final.gds

$(G21_GDS): $(G21_ODB)
	$(G133_ORFS) FLOW_VARIANT=fix_2_1 do-6_report do-gds
	RESULTS_DIR=$(G21_RESULTS) EXPORT_STAGE=6_1_fill $(call layout_script,flow/export.tcl)

g21-layout: $(G21_GDS)

# HAND-OFF VIEWS OF RELEASE 2.1
# The spare list holds the spares that are still free.
G21_VIEWS := $(G21)/views

$(G21_VIEWS)/altair_bse.lef: $(G21_GDS) flow/views.sh flow/views.tcl flow/view_sdc.tcl flow/extract_rc.tcl \
		flow/abstract_lef.py
	rm -rf $(G21_VIEWS) && mkdir -p $(G21_VIEWS)
	RESULTS_DIR=$(G21_RESULTS) VIEWS_DIR=$(G21_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) \
		SRAM_LIB_DIR=$(G133)/flow/libs RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLAN=$(G133_FLOORPLAN)/plan.json \
		SDC_DIR=constraints/grade_133 VIEWS_TARGET="make g21-views" LAYOUT_RUN="$(call layout_script,)" flow/views.sh
	{ echo "# Generated by make g21-views from the routed layout: the free spares, name master cluster role x_um y_um orient"; \
		python3 flow/fix_plan.py --free $(G133_SPARES) --def $(G21_RESULTS)/6_final.def; } > $(G21_VIEWS)/altair_bse_spares.txt

g21-views: $(G21_VIEWS)/altair_bse.lef

g21-release-views: $(G21_VIEWS)/altair_bse.lef
	mkdir -p views_2_1
	cp $(G21_VIEWS)/altair_bse.lef $(G21_VIEWS)/altair_bse_*.lib $(G21_VIEWS)/altair_bse_spares.txt views_2_1/

# EQUIVALENCE
# The final netlist against release 2.1's patched sources.
g21-equivalence: RTL_FILES = $(G21_RTL_FILES)
g21-equivalence: $(G21_GDS) $(G21_SYNTH_NETLIST)
	$(call check_equivalence,$$(realpath -m $(G21)/equivalence),$(G21_RESULTS)/6_final.v,$(G21_SYNTH_DIR))

# SIGN-OFF OF RELEASE 2.1
G21_SIGNOFF_OUT := build/signoff/altair_bse_2_1
G21_SIGNOFF_JOBS ?= 12

g21-signoff-run: $(G21_GDS) $(G21_VIEWS)/altair_bse.lef $(G21_SYNTH_NETLIST) $(G21_SRC)/.patched
	signoff run $(G21_CONFIG) -j $(G21_SIGNOFF_JOBS) --out $(G21_SIGNOFF_OUT)

# OWN CHECKS ON RELEASE 2.1
g21-check-layout: $(G21_GDS) $(G21_VIEWS)/altair_bse.lef
	openroad -python -exit scripts/check_floorplan.py --def $(G21_RESULTS)/6_1_fill.def \
		--outline $(G133_FLOORPLAN)/outline.mk --netlist $(G21_SYNTH_NETLIST) --config flow/config.mk \
		--platform $(PLATFORM_DIR) --abstract $(G21_VIEWS)/altair_bse.lef | tee $(G21)/check_layout.txt; \
		exit $${PIPESTATUS[0]}
	$${PYTHON_EXE:?} scripts/check_gds_keepout.py --gds $(G21_GDS) --plan $(G133_FLOORPLAN)/plan.json \
		| tee $(G21)/check_gds_keepout.txt; exit $${PIPESTATUS[0]}

g21-check-overflow: $(G21_ODB)
	python3 scripts/check_overflow.py $(G21_LOG)
	! test -s $(G21_RESULTS)/congestion_eco.rpt

# The SRAM clock advance must stay 0.85 ns or more at the slow corner; typical and fast are reported.
g21-clock-report: $(G21_VIEWS)/altair_bse.lef
	$(foreach corner,slow fast typ,CLOCK_DEF=$(G21_RESULTS)/6_final.def \
		CLOCK_SPEF=$(G21_VIEWS)/altair_bse_$(CLOCK_RC_$(corner)).spef CLOCK_SDC=constraints/grade_133/func.sdc \
		$(if $(filter slow,$(corner)),CLOCK_ADVANCE_MIN=0.85) CLOCK_CORNER=$(corner) CLOCK_REPORT=$(G21)/clock_$(corner).txt \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB_DIR=$(G133)/flow/libs openroad -exit scripts/clock_report.tcl \
		> $(G21)/clock_$(corner).log 2>&1 &&) true
	cat $(G21)/clock_slow.txt $(G21)/clock_fast.txt $(G21)/clock_typ.txt

g21-compare-views: $(G21_VIEWS)/altair_bse.lef
	COMPARE_PERIOD=7.5 python3 scripts/compare_views.py --views $(G21_VIEWS) --platform $(PLATFORM_DIR) \
		--sram-libs $(G133)/flow/libs --signoff $(G21_SIGNOFF_OUT) --work $(G21)/compare_views \
		| tee $(G21)/compare_views.tsv; exit $${PIPESTATUS[0]}

G21_IR := $(G21)/ir

g21-ir: $(G21_GDS) flow/feed_points.py flow/ir_drop.tcl
	rm -rf $(G21_IR) && mkdir -p $(G21_IR)
	python3 flow/feed_points.py --def $(G21_RESULTS)/6_final.def --out $(G21_IR)
	grep -v '^set_driving_cell' $(G21_RESULTS)/6_final.sdc > $(G21_IR)/final.sdc
	RESULTS_DIR=$(G21_RESULTS) IR_DIR=$(G21_IR) IR_SDC=$(G21_IR)/final.sdc \
		IR_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(G133)/flow/libs/$(SRAM)_typ_1p20V_25C.lib" \
		$(call layout_script,flow/ir_drop.tcl) > $(G21_IR)/ir_drop.log 2>&1
	cat $(G21_IR)/ir_drop.txt
	awk '/^VDD worst drop|^VSS worst drop/ { seen++; if ($$(NF - 4) + 0 > 3.0) bad = 1 } \
		END { if (seen != 2) { print "ir: expected a VDD and a VSS line"; exit 1 } exit bad }' $(G21_IR)/ir_drop.txt

g21-xcheck: $(G21_SRC)/.patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(G21_RTL_FILES)" XCHECK_DIR=$(G21)/xcheck

g21-long-runs: $(G21_SRC)/.patched
	$(MAKE) --no-print-directory long-runs LONG_RTL="$(G21_RTL_FILES)" LONG_TB=$(G21_SRC)/tb/altair_bse_tb.sv \
		LONG_DIR=$(G21)/long

g21-scan-shift: $(G21_GDS)
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(G21_RESULTS) SCAN_DIR=$(G21)/scan

# THE NEW CASE ON THE NETLISTS
# The bench's ring_reset_update case at 7.5 ns on release 2.1's final netlist must pass, and on release
# 2.0's, which carries the fault, it must fail.
g21-ring-reset: $(G21_GDS) $(G21_SRC)/.patched
	$(MAKE) --no-print-directory ring-reset-netlist RR_NETLIST=$(G21_RESULTS)/6_final.v RR_TB=$(G21_SRC)/tb/altair_bse_tb.sv \
		RR_DIR=$(G21)/ring_reset RR_PERIOD=7.5

g21-ring-reset-before: $(G133_GDS) $(G21_SRC)/.patched
	! $(MAKE) --no-print-directory ring-reset-netlist RR_NETLIST=$(G133_FINAL)/6_final.v RR_TB=$(G21_SRC)/tb/altair_bse_tb.sv \
		RR_DIR=$(G21)/ring_reset_2_0 RR_PERIOD=7.5
	grep -q '^BENCH FAIL' $(G21)/ring_reset_2_0/sim.log
	@echo "g21-ring-reset-before: the case fails on release 2.0's netlist"

# SPARE CHECK
# The spares that the plan binds must be wired; every other spare stays as release 2.0 left it.
g21-check-spares: $(G21_GDS) $(G21_EDITS)
	$(G133_SPARE_CHECK) --def $(G21_RESULTS)/6_final.def --spares $(G133_SPARES) --used $(G21_PLAN) \
		| tee $(G21)/check_spares.txt; exit $${PIPESTATUS[0]}

g21-check-spares-faults: $(G21_GDS) $(G21_EDITS)
	rm -rf $(G21)/spare_faults && mkdir -p $(G21)/spare_faults
	python3 scripts/spare_faults.py --def $(G21_RESULTS)/6_final.def --spares $(G133_SPARES) --plan $(G133_SPARE_PLAN) \
		--floorplan $(G133_FLOORPLAN)/plan.json --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --used $(G21_PLAN) \
		--out $(G21)/spare_faults
	while read -r name def spares used expect; do \
		$(G133_SPARE_CHECK) --def $$def --spares $$spares --used $$used > $(G21)/spare_faults/$$name.txt 2>&1; status=$$?; \
		[ $$status -eq 1 ] || { echo "$$name: check_spares exited $$status, not 1"; exit 1; }; \
		grep -qF -- "MISS $$expect" $(G21)/spare_faults/$$name.txt || { echo "$$name: no miss '$$expect'"; exit 1; }; \
		echo "$$name: check_spares fails with '$$expect'"; \
	done < $(G21)/spare_faults/faults.txt
	rm -f $(G21)/spare_faults/*.def

g21-own-checks: $(G21_GDS)
	scripts/ci_steps.sh g21-check-layout g21-check-overflow g21-clock-report g21-compare-views g21-ir g21-xcheck \
		g21-long-runs g21-scan-shift g21-equivalence g21-lockstep-netlist g21-ring-reset g21-ring-reset-before \
		g21-check-spares g21-check-spares-faults g21-cone-fault

# PICTURE
doc/fix_2_1.png: $(G21_GDS) $(G21_EDITS) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(G21_RESULTS)/6_final.def PICTURE_PNG=$@ \
		PICTURE_NAMES="$$(python3 -c 'import json,sys; p=json.load(open(sys.argv[1])); \
		print(" ".join(sorted({c["spare"] for c in p["cells"]} | {"u_ring.update_toggle$$_DFFE_PN0P_"})))' $(G21_PLAN))" \
		PICTURE_PREFIX=spare_c00_06_ PICTURE_NETS='fix21_*' PICTURE_AREA="60 880 240 1040" PICTURE_RESOLUTION=0.25 openroad -gui -exit flow/eco_picture.tcl

g21-picture: doc/fix_2_1.png
