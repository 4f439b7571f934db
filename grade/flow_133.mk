# LAYOUT OF THE 133 MHZ GRADE
# The grade runs the flow of this Makefile in a folder of its own, with its sources, constraints and
# flow settings in place of release 1.0's. The trial runs release 1.4's sources the same way.
G133_FLOW_SETTINGS = SDC_DIR=constraints/grade_133 SYNTH_SDC=constraints/grade_133/flow.sdc \
	FLOW_CONFIG=flow/config_133.mk FLOW_CONFIG_FILES="flow/config.mk flow/config_133.mk flow/cts_plan_133.tcl flow/pins_frozen.tcl flow/grt_setup_133.tcl flow/rc_corners_133.tcl flow/cts_repair_133.tcl flow/place_repair_133.tcl flow/post_floorplan_133.tcl flow/ties_split_133.tcl views/altair_bse.lef" \
	NUM_CORES=$(NUM_CORES)
G133_FLOW = $(MAKE) --no-print-directory $(G133_FLOW_SETTINGS) BUILD=$(G133)/flow RTL_FILES="$(G133_RTL_FILES)"
G133_RESULTS := $(G133)/flow/results/ihp-sg13g2/altair_bse/base

G133_STAGES := synth floorplan place cts route gds check-floorplan picture-routed
.PHONY: $(addprefix g133-,$(G133_STAGES)) g133-placed-equivalence t133-place t133-cts t133-picture

$(addprefix g133-,$(G133_STAGES)): g133-%: $(G133_SRC)/.patched
	$(G133_FLOW) $*

# The placed netlist against the grade's sources, as CI runs it.
g133-placed-equivalence: $(G133_SRC)/.patched
	$(G133_FLOW) equivalence

# The sub-make redoes only the stages whose inputs changed, and leaves the GDS alone otherwise. Inside
# the sub-make the Makefile's own rule builds it.
ifneq ($(BUILD),$(G133)/flow)
$(G133_RESULTS)/6_final.gds: $(G133_SRC)/.patched FORCE
	$(G133_FLOW) gds
endif

# TRIAL
# Release 1.4's sources, synthesized and placed at 7.5 ns with the SRAM clock advance.
T133 := $(ROOT)/build/trial_133
T133_FLOW = $(MAKE) --no-print-directory $(G133_FLOW_SETTINGS) BUILD=$(T133)/flow RTL_FILES="$(P14_RTL_FILES)"

t133-place t133-cts t133-picture: t133-%: $(P14_SRC)/.patched
	$(T133_FLOW) $*

# SPARE CELLS
# Release 1.3's spare plan (template, pitch, reach, ties and names) applied to the grade's routed layout,
# as a stage of its own on the finished database. The grade's final layout is this variant. Placing a
# cluster moved its mean by up to 1.7 um, and on the grade's first layout that left one cell 101.4 um
# from every placed cluster (run r31), so the plan keeps 5 um of the 100 um reach for it.
G133_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config_133.mk \
	BUILD_DIR=$(G133)/flow NUM_CORES=$(NUM_CORES) $(FLOW_TOOL)
G133_FINAL := $(G133)/flow/results/ihp-sg13g2/altair_bse/spares
G133_FLOORPLAN := $(G133)/flow/floorplan
G133_SPARE_PLAN := $(G133)/spare_plan.json
G133_SPARE_STAGE := $(G133)/spare_plan.txt
G133_SPARES := $(G133_FINAL)/spares.txt
G133_SPARE_LOG := $(G133)/spares.log
G133_GDS := $(G133_FINAL)/6_final.gds

.PHONY: g133-spare-plan g133-layout

$(G133_SPARE_PLAN): $(G133_RESULTS)/6_final.gds flow/spare_plan.py grade/flow_133.mk
	python3 flow/spare_plan.py --def $(G133_RESULTS)/6_final.def --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--plan $(G133_FLOORPLAN)/plan.json --margin 5 --json $@ --tcl $(G133_SPARE_STAGE) | tee $(G133)/spare_plan.log; \
		exit $${PIPESTATUS[0]}

g133-spare-plan: $(G133_SPARE_PLAN)

$(G133_FINAL)/6_1_fill.odb: $(G133_SPARE_PLAN) flow/spares.tcl flow/grt_setup.tcl
	rm -rf $(G133_FINAL) && mkdir -p $(G133_FINAL)
	SPARE_START=$(G133_RESULTS) SPARE_OUT=$(G133_FINAL) SPARE_PLAN=$(G133_SPARE_STAGE) \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(G133)/flow/libs FLOW_DIR=$(ROOT)/flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 NUM_CORES=$(NUM_CORES) \
		$(call layout_script,flow/spares.tcl) > $(G133_SPARE_LOG) 2>&1 || { tail -30 $(G133_SPARE_LOG); exit 1; }
	grep -E '^spares: ' $(G133_SPARE_LOG)
	grep -A12 'Layer  *Resource' $(G133_SPARE_LOG) | grep -E '^Total +[0-9]+ +[0-9]+ .* 0 / +0 / +0$$'
	[ ! -s $(G133_FINAL)/eco_drc.rpt ] && grep -q 'Found 0 net violations' $(G133_SPARE_LOG) && \
		grep -q 'Found 0 pin violations' $(G133_SPARE_LOG)
	cp $(G133_RESULTS)/6_1_fill.sdc $(G133_FINAL)/6_1_fill.sdc
	cp $(G133_RESULTS)/6_final.sdc $(G133_FINAL)/6_final.sdc

$(G133_GDS): $(G133_FINAL)/6_1_fill.odb
	$(G133_ORFS) FLOW_VARIANT=spares do-6_report do-gds
	RESULTS_DIR=$(G133_FINAL) EXPORT_STAGE=6_1_fill $(call layout_script,flow/export.tcl)

g133-layout: $(G133_GDS)

# HAND-OFF VIEWS
# The spare list holds every spare, since the grade's spares are all free.
G133_VIEWS := $(G133)/views
G133_SYNTH_DIR := $(G133)/flow/synth
G133_SYNTH_NETLIST := $(G133_SYNTH_DIR)/altair_bse.v
G133_CONFIG := signoff/altair_bse_133.toml
G133_SIGNOFF_OUT := build/signoff/altair_bse_133

.PHONY: g133-views g133-release-views g133-equivalence g133-signoff-run g133-check-layout g133-check-overflow \
	g133-clock-report g133-compare-views g133-ir g133-xcheck g133-long-runs g133-scan-shift g133-check-spares \
	g133-check-spares-faults g133-own-checks g133-function g133-design g133-early g133-picture

$(G133_VIEWS)/altair_bse.lef: $(G133_GDS) flow/views.sh flow/views.tcl flow/view_sdc.tcl flow/extract_rc.tcl \
		flow/abstract_lef.py
	rm -rf $(G133_VIEWS) && mkdir -p $(G133_VIEWS)
	RESULTS_DIR=$(G133_FINAL) VIEWS_DIR=$(G133_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) \
		SRAM_LIB_DIR=$(G133)/flow/libs RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLAN=$(G133_FLOORPLAN)/plan.json \
		SDC_DIR=constraints/grade_133 VIEWS_TARGET="make g133-views" LAYOUT_RUN="$(call layout_script,)" flow/views.sh
	{ echo "# Generated by make g133-views from the routed layout: name master cluster role x_um y_um orient"; \
		cat $(G133_SPARES); } > $(G133_VIEWS)/altair_bse_spares.txt

g133-views: $(G133_VIEWS)/altair_bse.lef

g133-release-views: $(G133_VIEWS)/altair_bse.lef
	mkdir -p views_133
	cp $(G133_VIEWS)/altair_bse.lef $(G133_VIEWS)/altair_bse_*.lib $(G133_VIEWS)/altair_bse_spares.txt views_133/

# EQUIVALENCE
# The final netlist, spares included, against the grade's sources.
g133-equivalence: RTL_FILES = $(G133_RTL_FILES)
g133-equivalence: $(G133_GDS)
	$(call check_equivalence,$$(realpath -m $(G133)/equivalence),$(G133_FINAL)/6_final.v,$(G133_SYNTH_DIR))

# SIGN-OFF
g133-signoff-run: $(G133_GDS) $(G133_VIEWS)/altair_bse.lef
	signoff run $(G133_CONFIG) -j 12 --out $(G133_SIGNOFF_OUT)

g133-function: $(G133_SRC)/.patched
	signoff run $(G133_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/g133-function

g133-design: $(G133_SRC)/.patched
	signoff run $(G133_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/g133-design

g133-early: g133-place
	signoff run $(G133_CONFIG) --early $(G133_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/g133-early

# OWN CHECKS
g133-check-layout: $(G133_GDS) $(G133_VIEWS)/altair_bse.lef
	openroad -python -exit scripts/check_floorplan.py --def $(G133_FINAL)/6_1_fill.def \
		--outline $(G133_FLOORPLAN)/outline.mk --netlist $(G133_SYNTH_NETLIST) --config flow/config.mk \
		--platform $(PLATFORM_DIR) --abstract $(G133_VIEWS)/altair_bse.lef | tee $(G133)/check_layout.txt; \
		exit $${PIPESTATUS[0]}
	$${PYTHON_EXE:?} scripts/check_gds_keepout.py --gds $(G133_GDS) --plan $(G133_FLOORPLAN)/plan.json \
		| tee $(G133)/check_gds_keepout.txt; exit $${PIPESTATUS[0]}

# No overflow at the first global route, at each incremental one after repair, or at the spares' route.
g133-check-overflow: $(G133_GDS)
	python3 scripts/check_overflow.py $(G133)/flow/logs/ihp-sg13g2/altair_bse/base/5_1_grt.log
	python3 scripts/check_overflow.py $(G133_SPARE_LOG)
	! test -s $(G133_FINAL)/congestion_eco.rpt

# The SRAM clock advance must be 0.85 ns or more at the slow corner; typical and fast are reported.
g133-clock-report: $(G133_VIEWS)/altair_bse.lef
	$(foreach corner,slow fast typ,CLOCK_DEF=$(G133_FINAL)/6_final.def \
		CLOCK_SPEF=$(G133_VIEWS)/altair_bse_$(CLOCK_RC_$(corner)).spef CLOCK_SDC=constraints/grade_133/func.sdc \
		$(if $(filter slow,$(corner)),CLOCK_ADVANCE_MIN=0.85) CLOCK_CORNER=$(corner) CLOCK_REPORT=$(G133)/clock_$(corner).txt \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB_DIR=$(G133)/flow/libs openroad -exit scripts/clock_report.tcl \
		> $(G133)/clock_$(corner).log 2>&1 &&) true
	cat $(G133)/clock_slow.txt $(G133)/clock_fast.txt $(G133)/clock_typ.txt

g133-compare-views: $(G133_VIEWS)/altair_bse.lef
	COMPARE_PERIOD=7.5 python3 scripts/compare_views.py --views $(G133_VIEWS) --platform $(PLATFORM_DIR) \
		--sram-libs $(G133)/flow/libs --signoff $(G133_SIGNOFF_OUT) --work $(G133)/compare_views \
		| tee $(G133)/compare_views.tsv; exit $${PIPESTATUS[0]}

G133_IR := $(G133)/ir

g133-ir: $(G133_GDS) flow/feed_points.py flow/ir_drop.tcl
	rm -rf $(G133_IR) && mkdir -p $(G133_IR)
	python3 flow/feed_points.py --def $(G133_FINAL)/6_final.def --out $(G133_IR)
	grep -v '^set_driving_cell' $(G133_FINAL)/6_final.sdc > $(G133_IR)/final.sdc
	RESULTS_DIR=$(G133_FINAL) IR_DIR=$(G133_IR) IR_SDC=$(G133_IR)/final.sdc \
		IR_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(G133)/flow/libs/$(SRAM)_typ_1p20V_25C.lib" \
		$(call layout_script,flow/ir_drop.tcl) > $(G133_IR)/ir_drop.log 2>&1
	cat $(G133_IR)/ir_drop.txt
	awk '/^VDD worst drop|^VSS worst drop/ { seen++; if ($$(NF - 4) + 0 > 3.0) bad = 1 } \
		END { if (seen != 2) { print "ir: expected a VDD and a VSS line"; exit 1 } exit bad }' $(G133_IR)/ir_drop.txt

g133-xcheck: $(G133_SRC)/.patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(G133_RTL_FILES)" XCHECK_DIR=$(G133)/xcheck

g133-long-runs: $(G133_SRC)/.patched
	$(MAKE) --no-print-directory long-runs LONG_RTL="$(G133_RTL_FILES)" LONG_TB=$(G133_SRC)/tb/altair_bse_tb.sv \
		LONG_DIR=$(G133)/long

g133-scan-shift: $(G133_GDS)
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(G133_FINAL) SCAN_DIR=$(G133)/scan

# SPARE CHECK
G133_SPARE_CHECK = openroad -python -exit scripts/check_spares.py --plan $(G133_SPARE_PLAN) \
	--floorplan $(G133_FLOORPLAN)/plan.json $(P13_SPARE_LEFS)

g133-check-spares: $(G133_GDS)
	$(G133_SPARE_CHECK) --def $(G133_FINAL)/6_final.def --spares $(G133_SPARES) | tee $(G133)/check_spares.txt; \
		exit $${PIPESTATUS[0]}

# Each bad copy must fail with exit 1 and the miss that its fault causes.
g133-check-spares-faults: $(G133_GDS)
	rm -rf $(G133)/spare_faults && mkdir -p $(G133)/spare_faults
	python3 scripts/spare_faults.py --def $(G133_FINAL)/6_final.def --spares $(G133_SPARES) --plan $(G133_SPARE_PLAN) \
		--floorplan $(G133_FLOORPLAN)/plan.json --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(G133)/spare_faults
	while read -r name def spares expect; do \
		$(G133_SPARE_CHECK) --def $$def --spares $$spares > $(G133)/spare_faults/$$name.txt 2>&1; status=$$?; \
		[ $$status -eq 1 ] || { echo "$$name: check_spares exited $$status, not 1"; exit 1; }; \
		grep -qF -- "MISS $$expect" $(G133)/spare_faults/$$name.txt || { echo "$$name: no miss '$$expect'"; exit 1; }; \
		echo "$$name: check_spares fails with '$$expect'"; \
	done < $(G133)/spare_faults/faults.txt
	rm -f $(G133)/spare_faults/*.def

g133-own-checks: $(G133_GDS)
	scripts/ci_steps.sh g133-check-layout g133-check-overflow g133-clock-report g133-compare-views g133-ir g133-xcheck \
		g133-long-runs g133-scan-shift g133-equivalence g133-lockstep g133-lockstep-netlist g133-lockstep-fault \
		g133-check-spares g133-check-spares-faults bench-133 bench-133-fault proof-result-active proof-result-active-fault

# PICTURE
doc/layout_133.png: $(G133_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(G133_FINAL)/6_final.def PICTURE_PNG=$@ \
		PICTURE_RESOLUTION=3.5 openroad -exit flow/picture.tcl

g133-picture: doc/layout_133.png

# FULL DRC DECK
# The kit's deck with its extra rules on the grade's GDS, from a copy of the grade's configuration with
# them on, as drc-full does for release 1.4 (over three hours). The latch-up rules LU.c and LU.c1 run
# tile by tile in g133-drc-latchup.
G133_DRC := build/grade_133/drc_full
G133_LATCHUP_JOBS ?= 12

.PHONY: g133-drc-full g133-drc-latchup

g133-drc-full: $(G133_GDS)
	mkdir -p $(G133_DRC)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/altair_bse_133.block.toml > $(G133_DRC)/altair_bse_133.block.toml
	grep -qx 'extra_rules = true' $(G133_DRC)/altair_bse_133.block.toml
	sed 's|"signoff/altair_bse_133.block.toml"|"$(G133_DRC)/altair_bse_133.block.toml"|' $(G133_CONFIG) \
		| sed '1i name = "altair_bse_133"' > $(G133_DRC)/altair_bse_133.toml
	grep -q '"$(G133_DRC)/altair_bse_133.block.toml"' $(G133_DRC)/altair_bse_133.toml
	signoff run $(G133_DRC)/altair_bse_133.toml --only drc -j 6 --out $(SIGNOFF_OUT)/g133-drc-full

g133-drc-latchup: $(G133_GDS)
	$${PYTHON_EXE:?} scripts/latchup_tiles.py --gds $(G133_GDS) \
		--deck $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
		--work $(G133)/latchup --jobs $(G133_LATCHUP_JOBS) | tee $(G133)/latchup.txt; exit $${PIPESTATUS[0]}
