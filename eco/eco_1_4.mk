# RELEASE 1.4: WINNER WORD BIT 37 FROM THE SPARE CELLS
# Release 1.3 is built as above. Release 1.4 applies eco/rtl_1_4.patch and eco/tb_1_4.patch on top of
# release 1.2's patches to a copy of the frozen sources, resynthesizes the copy with the same script,
# maps the changed cone onto release 1.3's spare masters, binds each mapped cell to a free spare of
# release 1.3's routed database and rewires them there, in metal alone.
P14 := $(ROOT)/build/eco_1_4
P14_SRC := $(P14)/src
P14_PATCHES := $(P12_PATCHES) eco/rtl_1_4.patch eco/tb_1_4.patch
P14_RTL_FILES := $(patsubst rtl/%,$(P14_SRC)/rtl/%,$(RTL_FILES))
P14_CONFIG := signoff/altair_bse_1_4.toml

.PHONY: p14-sources p14-synth p14-function p14-cone p14-cone-fault p14-plan p14-plan-timing p14-goals p14-layout p14-views \
	p14-release-views p14-equivalence p14-signoff-run p14-check-layout p14-check-overflow p14-clock-report \
	p14-compare-views p14-ir p14-xcheck p14-long-runs p14-scan-shift p14-check-spares p14-check-spares-faults \
	p14-own-checks p14-picture

# PATCHED SOURCES
$(STAMPS)/p14_sources.hash: FORCE
	@$(call stamp,$@,$(RTL_FILES) tb/altair_bse_tb.sv $(P14_PATCHES),)

$(P14_SRC)/.patched: $(STAMPS)/p14_sources.hash
	rm -rf $(P14_SRC) && mkdir -p $(P14_SRC)
	cp -r rtl tb $(P14_SRC)/
	$(foreach patch,$(P14_PATCHES),patch -d $(P14_SRC) -p1 --no-backup-if-mismatch -s < $(ROOT)/$(patch) &&) true
	touch $@

p14-sources: $(P14_SRC)/.patched

# SYNTHESIS OF THE PATCHED COPY
P14_SYNTH_DIR := $(P14)/synth
P14_SYNTH_NETLIST := $(P14_SYNTH_DIR)/altair_bse.v

$(STAMPS)/p14_synth.hash: $(P14_SRC)/.patched FORCE
	@$(call stamp,$@,$(P14_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/func.sdc,$(SYNTH_TOOL_VERSION))

$(P14_SYNTH_NETLIST): RTL_FILES = $(P14_RTL_FILES)
$(P14_SYNTH_NETLIST): $(STAMPS)/p14_synth.hash
	rm -rf $(P14_SYNTH_DIR) && mkdir -p $(P14_SYNTH_DIR)
	$(call synthesize,$(P14_SYNTH_DIR))

p14-synth: $(P14_SYNTH_NETLIST)

# FUNCTION
p14-function: $(P14_SRC)/.patched
	signoff run $(P14_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/p14-function

# CONE ON THE SPARE MASTERS
# eco/fix_1_4.v is the logic between release 1.3's nets and the two new registers. It is mapped onto
# the spare masters alone and the mapping proved equal to it (tools/spares.mk).
P14_FIX := $(P14)/fix
P14_MAPPED := $(P14_FIX)/fix_1_4_mapped.v

$(P14_MAPPED): eco/fix_1_4.v $(P13_PLAN)
	$(MAKE) --no-print-directory spare-fix-cone FIX_DIR=$(P14_FIX) FIX_SOURCE=eco/fix_1_4.v FIX_MODULE=fix_1_4

p14-cone: $(P14_MAPPED)

p14-cone-fault: $(P14_MAPPED)
	$(MAKE) --no-print-directory spare-fix-cone-fault FIX_DIR=$(P14_FIX) FIX_SOURCE=eco/fix_1_4.v FIX_MODULE=fix_1_4

# PLAN
# Free spares of release 1.3's layout bound to the mapped cells and the two registers, nearest first,
# with their clock leaves, scan enables and scan splices (flow/fix_plan.py), before any layout run.
P14_EDITS := $(P14_FIX)/edits.txt
P14_PLAN := $(P14_FIX)/plan.json
P14_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef

$(P14_EDITS): $(P14_MAPPED) $(P13_GDS) eco/fix_1_4.json flow/fix_plan.py scripts/spare_adequacy.py
	python3 flow/fix_plan.py --def $(P13_RESULTS)/6_final.def --spares $(P13_SPARES) --cut eco/fix_1_4.json \
		--mapped $(P14_MAPPED) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(P14_LEFS) \
		--work $(P14_FIX)/work --edits $@ --json $(P14_PLAN) | tee $(P14_FIX)/plan.log; exit $${PIPESTATUS[0]}

p14-plan: $(P14_EDITS)

# Timing of every pin that the edits connect, from placement estimates on release 1.3's database:
# functional and shift constraints at the slow corner, shift at the fast one.
P14_FIX_RUN = FIX_START=$(P13_RESULTS) FIX_EDITS=$(P14_EDITS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) \
	SRAM_LIB_DIR=$(BUILD)/libs FLOW_DIR=$(ROOT)/flow NUM_CORES=$(NUM_CORES) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

p14-plan-timing: $(P14_EDITS) flow/spare_fix.tcl
	rm -rf $(P14_FIX)/timing && mkdir -p $(P14_FIX)/timing
	$(foreach run,func:slow:$(P13_RESULTS)/6_final.sdc shift:slow:constraints/shift.sdc shift:fast:constraints/shift.sdc, \
		$(P14_FIX_RUN) FIX_OUT=$(P14_FIX)/timing FIX_ROUTE=0 FIX_CORNER=$(word 2,$(subst :, ,$(run))) \
		FIX_SDC=$(word 3,$(subst :, ,$(run))) $(call layout_script,flow/spare_fix.tcl) \
		> $(P14_FIX)/timing/$(word 1,$(subst :, ,$(run)))_$(word 2,$(subst :, ,$(run))).log 2>&1 &&) true
	python3 scripts/fix_timing.py --plan $(P14_PLAN) --log func:slow:$(P14_FIX)/timing/func_slow.log \
		--log shift:slow:$(P14_FIX)/timing/shift_slow.log --log shift:fast:$(P14_FIX)/timing/shift_fast.log \
		--out $(P14_FIX)/plan_timing.txt
	cat $(P14_FIX)/plan_timing.txt

# GOALS
# The goals of signoff/altair_bse_1_4.toml, from the plan and release 1.3's sign-off figures.
p14-goals: $(P14_EDITS)
	python3 scripts/fix_goals.py --plan $(P14_PLAN) --report $(P13_SIGNOFF_OUT)/report.json \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --margin-pct 1

# FIX ON RELEASE 1.3'S ROUTED DATABASE
P14_RESULTS := $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_4
P14_ODB := $(P14_RESULTS)/6_1_fill.odb
P14_LOG := $(P14)/fix.log

$(P14_ODB): $(P14_EDITS) flow/spare_fix.tcl flow/grt_setup.tcl
	rm -rf $(P14_RESULTS) && mkdir -p $(P14_RESULTS)
	$(P14_FIX_RUN) FIX_OUT=$(P14_RESULTS) FIX_ROUTE=1 $(call layout_script,flow/spare_fix.tcl) > $(P14_LOG) 2>&1 \
		|| { tail -30 $(P14_LOG); exit 1; }
	grep -E '^spare_fix: ' $(P14_LOG)
	grep -A12 'Layer  *Resource' $(P14_LOG) | grep -E '^Total +[0-9]+ +[0-9]+ .* 0 / +0 / +0$$'
	[ ! -s $(P14_RESULTS)/eco_drc.rpt ] && grep -q 'Found 0 net violations' $(P14_LOG) && grep -q 'Found 0 pin violations' $(P14_LOG)
	cp $(P13_RESULTS)/6_1_fill.sdc $(P14_RESULTS)/6_1_fill.sdc
	cp $(P13_RESULTS)/6_final.sdc $(P14_RESULTS)/6_final.sdc

P14_GDS := $(P14_RESULTS)/6_final.gds

$(P14_GDS): $(P14_ODB)
	$(ORFS) FLOW_VARIANT=eco_1_4 do-6_report do-gds
	RESULTS_DIR=$(P14_RESULTS) EXPORT_STAGE=6_1_fill $(call layout_script,flow/export.tcl)

p14-layout: $(P14_GDS)

# HAND-OFF VIEWS OF RELEASE 1.4
# The spare list holds the spares that are still free.
P14_VIEWS := $(P14)/views

$(P14_VIEWS)/altair_bse.lef: $(P14_GDS) $(SRAM_LIBS) flow/views.sh flow/views.tcl flow/view_sdc.tcl flow/extract_rc.tcl \
		flow/abstract_lef.py
	rm -rf $(P14_VIEWS) && mkdir -p $(P14_VIEWS)
	RESULTS_DIR=$(P14_RESULTS) VIEWS_DIR=$(P14_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(BUILD)/libs \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLAN=$(FLOORPLAN_DIR)/plan.json VIEWS_TARGET="make p14-views" \
		LAYOUT_RUN="$(call layout_script,)" flow/views.sh
	{ echo "# Generated by make p14-views from the routed layout: the free spares, name master cluster role x_um y_um orient"; \
		python3 flow/fix_plan.py --free $(P13_SPARES) --def $(P14_RESULTS)/6_final.def; } > $(P14_VIEWS)/altair_bse_spares.txt

p14-views: $(P14_VIEWS)/altair_bse.lef

p14-release-views: $(P14_VIEWS)/altair_bse.lef
	mkdir -p views
	cp $(P14_VIEWS)/altair_bse.lef $(P14_VIEWS)/altair_bse_*.lib $(P14_VIEWS)/altair_bse_spares.txt views/

# EQUIVALENCE
# The final netlist against release 1.4's patched sources.
p14-equivalence: RTL_FILES = $(P14_RTL_FILES)
p14-equivalence: $(P14_GDS) $(P14_SYNTH_NETLIST)
	$(call check_equivalence,$$(realpath -m $(P14)/equivalence),$(P14_RESULTS)/6_final.v,$(P14_SYNTH_DIR))

# SIGN-OFF OF RELEASE 1.4
P14_SIGNOFF_OUT := build/signoff/altair_bse_1_4

p14-signoff-run: $(P14_GDS) $(P14_VIEWS)/altair_bse.lef $(P14_SYNTH_NETLIST)
	signoff run $(P14_CONFIG) -j 12 --out $(P14_SIGNOFF_OUT)

# OWN CHECKS ON RELEASE 1.4
p14-check-layout: $(P14_GDS) $(P14_VIEWS)/altair_bse.lef
	openroad -python -exit scripts/check_floorplan.py --def $(P14_RESULTS)/6_1_fill.def --outline $(FLOORPLAN_DIR)/outline.mk \
		--netlist $(P14_SYNTH_NETLIST) --config flow/config.mk --platform $(PLATFORM_DIR) \
		--abstract $(P14_VIEWS)/altair_bse.lef | tee $(P14)/check_layout.txt; exit $${PIPESTATUS[0]}
	$${PYTHON_EXE:?} scripts/check_gds_keepout.py --gds $(P14_GDS) --plan $(FLOORPLAN_DIR)/plan.json \
		| tee $(P14)/check_gds_keepout.txt; exit $${PIPESTATUS[0]}

p14-check-overflow: $(P14_ODB)
	python3 scripts/check_overflow.py $(P14_LOG)
	! test -s $(P14_RESULTS)/congestion_eco.rpt

p14-clock-report: $(P14_VIEWS)/altair_bse.lef
	$(foreach corner,slow fast typ,CLOCK_DEF=$(P14_RESULTS)/6_final.def CLOCK_SPEF=$(P14_VIEWS)/altair_bse_$(CLOCK_RC_$(corner)).spef \
		CLOCK_CORNER=$(corner) CLOCK_REPORT=$(P14)/clock_$(corner).txt PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_LIB_DIR=$(BUILD)/libs openroad -exit scripts/clock_report.tcl > $(P14)/clock_$(corner).log 2>&1 &&) true
	cat $(P14)/clock_slow.txt $(P14)/clock_fast.txt $(P14)/clock_typ.txt

p14-compare-views: $(P14_VIEWS)/altair_bse.lef
	python3 scripts/compare_views.py --views $(P14_VIEWS) --platform $(PLATFORM_DIR) --sram-libs $(BUILD)/libs \
		--signoff $(P14_SIGNOFF_OUT) --work $(P14)/compare_views | tee $(P14)/compare_views.tsv; \
		exit $${PIPESTATUS[0]}

P14_IR := $(P14)/ir

p14-ir: $(P14_GDS) flow/feed_points.py flow/ir_drop.tcl
	rm -rf $(P14_IR) && mkdir -p $(P14_IR)
	python3 flow/feed_points.py --def $(P14_RESULTS)/6_final.def --out $(P14_IR)
	grep -v '^set_driving_cell' $(P14_RESULTS)/6_final.sdc > $(P14_IR)/final.sdc
	RESULTS_DIR=$(P14_RESULTS) IR_DIR=$(P14_IR) IR_SDC=$(P14_IR)/final.sdc IR_LIBS="$(IR_LIBS)" \
		$(call layout_script,flow/ir_drop.tcl) > $(P14_IR)/ir_drop.log 2>&1
	cat $(P14_IR)/ir_drop.txt
	awk '/^VDD worst drop|^VSS worst drop/ { seen++; if ($$(NF - 4) + 0 > 3.0) bad = 1 } \
		END { if (seen != 2) { print "ir: expected a VDD and a VSS line"; exit 1 } exit bad }' $(P14_IR)/ir_drop.txt

p14-xcheck: $(P14_SRC)/.patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(P14_RTL_FILES)" XCHECK_DIR=$(P14)/xcheck

p14-long-runs: $(P14_SRC)/.patched
	$(MAKE) --no-print-directory long-runs LONG_RTL="$(P14_RTL_FILES)" LONG_TB=$(P14_SRC)/tb/altair_bse_tb.sv LONG_DIR=$(P14)/long

p14-scan-shift: $(P14_GDS)
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(P14_RESULTS) SCAN_DIR=$(P14)/scan

# SPARE CHECK
# The spares that the plan binds must be wired; every other spare stays as release 1.3 left it.
p14-check-spares: $(P14_GDS) $(P13_PLAN) $(P14_EDITS)
	$(P13_SPARE_CHECK) --def $(P14_RESULTS)/6_final.def --spares $(P13_SPARES) --used $(P14_PLAN) \
		| tee $(P14)/check_spares.txt; exit $${PIPESTATUS[0]}

# Each bad copy must fail with exit 1 and the miss that its fault causes: release 1.3's four faults
# in a cluster that the fix leaves alone, and five of the used spares and the plan.
p14-check-spares-faults: $(P14_GDS) $(P13_PLAN) $(P14_EDITS)
	rm -rf $(P14)/spare_faults && mkdir -p $(P14)/spare_faults
	python3 scripts/spare_faults.py --def $(P14_RESULTS)/6_final.def --spares $(P13_SPARES) --plan $(P13_PLAN) \
		--floorplan $(FLOORPLAN_DIR)/plan.json --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --used $(P14_PLAN) \
		--out $(P14)/spare_faults
	while read -r name def spares used expect; do \
		$(P13_SPARE_CHECK) --def $$def --spares $$spares --used $$used > $(P14)/spare_faults/$$name.txt 2>&1; status=$$?; \
		[ $$status -eq 1 ] || { echo "$$name: check_spares exited $$status, not 1"; exit 1; }; \
		grep -qF -- "MISS $$expect" $(P14)/spare_faults/$$name.txt || { echo "$$name: no miss '$$expect'"; exit 1; }; \
		echo "$$name: check_spares fails with '$$expect'"; \
	done < $(P14)/spare_faults/faults.txt
	rm -f $(P14)/spare_faults/*.def

p14-own-checks: $(P14_GDS)
	scripts/ci_steps.sh p14-check-layout p14-check-overflow p14-clock-report p14-compare-views p14-ir p14-xcheck \
		p14-long-runs p14-scan-shift p14-equivalence p14-lockstep p14-lockstep-netlist p14-lockstep-unmasked \
		p14-check-spares p14-check-spares-faults p14-cone-fault

# PICTURE
# The used spares and the fix's new nets, from the sequencer to the output register.
doc/fix_1_4.png: $(P14_GDS) $(P14_EDITS) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(P14_RESULTS)/6_final.def PICTURE_PNG=$@ \
		PICTURE_NAMES="$$(python3 -c 'import json,sys; p=json.load(open(sys.argv[1])); \
		print(" ".join(sorted({c["spare"] for c in p["cells"]} | {r["spare"] for r in p["registers"].values()})))' $(P14_PLAN))" \
		PICTURE_NETS='fix14_*' PICTURE_AREA="170 330 900 500" PICTURE_RESOLUTION=0.5 openroad -gui -exit flow/eco_picture.tcl

p14-picture: doc/fix_1_4.png
