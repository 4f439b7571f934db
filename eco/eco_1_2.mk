# RELEASE 1.2: POWER ECO
# Release 1.1 is built as above. Release 1.2 applies eco/rtl_1_2.patch on top of release 1.1's patches
# to a copy of the frozen sources, resynthesizes the copy with the same script and edits a copy of
# release 1.1's routed database: each macro gets its own enable, and the read and hold registers of a
# slice that an accumulator access leaves out keep their clocks gated.
P12 := $(ROOT)/build/eco_1_2
P12_SRC := $(P12)/src
P12_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1_2.patch
P12_RTL_FILES := $(patsubst rtl/%,$(P12_SRC)/rtl/%,$(RTL_FILES))
P12_CONFIG := signoff/altair_bse_1_2.toml
P12_PREFIX := p12_

.PHONY: p12-sources p12-synth p12-edits p12-layout p12-views p12-release-views p12-equivalence p12-function \
	p12-signoff-run p12-check-layout p12-check-overflow p12-clock-report p12-compare-views p12-ir p12-xcheck \
	p12-scan-shift p12-long-runs p12-own-checks p12-picture

# PATCHED SOURCES
$(STAMPS)/p12_sources.hash: FORCE
	@$(call stamp,$@,$(RTL_FILES) tb/altair_bse_tb.sv $(P12_PATCHES),)

$(P12_SRC)/.patched: $(STAMPS)/p12_sources.hash
	rm -rf $(P12_SRC) && mkdir -p $(P12_SRC)
	cp -r rtl tb $(P12_SRC)/
	$(foreach patch,$(P12_PATCHES),patch -d $(P12_SRC) -p1 --no-backup-if-mismatch -s < $(ROOT)/$(patch) &&) true
	touch $@

p12-sources: $(P12_SRC)/.patched

# SYNTHESIS OF THE PATCHED COPY
P12_SYNTH_DIR := $(P12)/synth
P12_SYNTH_NETLIST := $(P12_SYNTH_DIR)/altair_bse.v

$(STAMPS)/p12_synth.hash: $(P12_SRC)/.patched FORCE
	@$(call stamp,$@,$(P12_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/func.sdc,$(SYNTH_TOOL_VERSION))

$(P12_SYNTH_NETLIST): RTL_FILES = $(P12_RTL_FILES)
$(P12_SYNTH_NETLIST): $(STAMPS)/p12_synth.hash
	rm -rf $(P12_SYNTH_DIR) && mkdir -p $(P12_SYNTH_DIR)
	$(call synthesize,$(P12_SYNTH_DIR))

p12-synth: $(P12_SYNTH_NETLIST)

# CHANGED POINTS AND THEIR CONES
# Release 1.1's netlist against the patched one: the points whose next state or value changed are the
# macros' enables and the clock gates' enables. Their cones in the patched netlist are copied near them
# into release 1.1's routed database, with new names under P12_PREFIX.
P12_RESULTS := $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_2
P12_CHANGED := $(P12)/changed_points.txt
P12_EDITS := $(P12)/edits.tcl
P12_CONES := $(P12)/cones.json
P12_PLACES := $(P12)/places.txt

$(P12_CHANGED): $(ECO_SYNTH_NETLIST) $(P12_SYNTH_NETLIST) tools/changed_registers.py
	$(call changed_registers,$$(realpath -m $(P12)/diff),$(ECO_SYNTH_NETLIST),$(P12_SYNTH_NETLIST),$@)

$(P12_EDITS): $(P12_CHANGED) $(ECO_GDS) flow/eco_cones.py scripts/scan_chains.py
	python3 flow/eco_cones.py --changed $(P12_CHANGED) --synth $(P12_SYNTH_NETLIST) --routed $(ECO_RESULTS)/6_final.v \
		--def $(ECO_RESULTS)/6_final.def --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --macro-lef $(PLATFORM_DIR)/lef/$(SRAM).lef \
		--prefix $(P12_PREFIX) --places $(P12_PLACES) --edits $@ --summary $(P12_CONES) | tee $(P12)/cones.txt; \
		exit $${PIPESTATUS[0]}

p12-edits: $(P12_EDITS)

# ECO ON RELEASE 1.1'S ROUTED DATABASE
P12_ODB := $(P12_RESULTS)/6_1_fill.odb
P12_LOG := $(P12)/eco.log

$(P12_ODB): $(P12_EDITS) flow/eco.tcl flow/eco_place.tcl flow/grt_setup.tcl
	rm -rf $(P12_RESULTS) && mkdir -p $(P12_RESULTS)
	ECO_START=$(ECO_RESULTS) ECO_OUT=$(P12_RESULTS) ECO_EDITS=$(P12_EDITS) ECO_CHANGED=$(P12_CHANGED) \
		ECO_PLACES=$(P12_PLACES) ECO_PREFIX=$(P12_PREFIX) ECO_FILL_PREFIX=P12_FILL_ \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(BUILD)/libs FLOW_DIR=$(ROOT)/flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 NUM_CORES=$(NUM_CORES) \
		$(call layout_script,flow/eco.tcl) > $(P12_LOG) 2>&1 || { tail -30 $(P12_LOG); exit 1; }
	grep -E '^eco: ' $(P12_LOG) | grep -v -E ' start |^eco: new net '
	grep -A12 'Layer  *Resource' $(P12_LOG) | grep -E '^Total +[0-9]+ +[0-9]+ .* 0 / +0 / +0$$'
	[ ! -s $(P12_RESULTS)/eco_drc.rpt ] && grep -q 'Found 0 net violations' $(P12_LOG) && grep -q 'Found 0 pin violations' $(P12_LOG)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(P12_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(P12_RESULTS)/6_final.sdc

P12_GDS := $(P12_RESULTS)/6_final.gds

$(P12_GDS): $(P12_ODB)
	$(ORFS) FLOW_VARIANT=eco_1_2 do-6_report do-gds
	RESULTS_DIR=$(P12_RESULTS) EXPORT_STAGE=6_1_fill $(call layout_script,flow/export.tcl)

p12-layout: $(P12_GDS)

# HAND-OFF VIEWS OF RELEASE 1.2
P12_VIEWS := $(P12)/views

$(P12_VIEWS)/altair_bse.lef: $(P12_GDS) $(SRAM_LIBS) flow/views.sh flow/views.tcl flow/view_sdc.tcl flow/extract_rc.tcl \
		flow/abstract_lef.py
	rm -rf $(P12_VIEWS) && mkdir -p $(P12_VIEWS)
	RESULTS_DIR=$(P12_RESULTS) VIEWS_DIR=$(P12_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(BUILD)/libs \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLAN=$(FLOORPLAN_DIR)/plan.json VIEWS_TARGET="make p12-views" \
		LAYOUT_RUN="$(call layout_script,)" flow/views.sh

p12-views: $(P12_VIEWS)/altair_bse.lef

# Release 1.2's abstract and timing models are committed; those of 1.0 and 1.1 stay at their commits.
p12-release-views: $(P12_VIEWS)/altair_bse.lef
	mkdir -p views
	cp $(P12_VIEWS)/altair_bse.lef $(P12_VIEWS)/altair_bse_*.lib views/

# EQUIVALENCE
# The ECO's final netlist against the patched RTL.
p12-equivalence: RTL_FILES = $(P12_RTL_FILES)
p12-equivalence: $(P12_GDS)
	$(call check_equivalence,$$(realpath -m $(P12)/equivalence),$(P12_RESULTS)/6_final.v,$(P12_SYNTH_DIR))

# SIGN-OFF OF RELEASE 1.2
P12_SIGNOFF_OUT := build/signoff/altair_bse_1_2

p12-function: $(P12_SRC)/.patched
	signoff run $(P12_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/p12-function

p12-signoff-run: $(P12_GDS) $(P12_VIEWS)/altair_bse.lef
	signoff run $(P12_CONFIG) -j 12 --out $(P12_SIGNOFF_OUT)

# OWN CHECKS ON RELEASE 1.2
p12-check-layout: $(P12_GDS) $(P12_VIEWS)/altair_bse.lef
	openroad -python -exit scripts/check_floorplan.py --def $(P12_RESULTS)/6_1_fill.def --outline $(FLOORPLAN_DIR)/outline.mk \
		--netlist $(P12_SYNTH_NETLIST) --config flow/config.mk --platform $(PLATFORM_DIR) \
		--abstract $(P12_VIEWS)/altair_bse.lef | tee $(P12)/check_layout.txt; exit $${PIPESTATUS[0]}
	$${PYTHON_EXE:?} scripts/check_gds_keepout.py --gds $(P12_GDS) --plan $(FLOORPLAN_DIR)/plan.json \
		| tee $(P12)/check_gds_keepout.txt; exit $${PIPESTATUS[0]}

p12-check-overflow: $(P12_ODB)
	python3 scripts/check_overflow.py $(P12_LOG)
	! test -s $(P12_RESULTS)/congestion_eco.rpt

p12-clock-report: $(P12_VIEWS)/altair_bse.lef
	$(foreach corner,slow fast typ,CLOCK_DEF=$(P12_RESULTS)/6_final.def CLOCK_SPEF=$(P12_VIEWS)/altair_bse_$(CLOCK_RC_$(corner)).spef \
		CLOCK_CORNER=$(corner) CLOCK_REPORT=$(P12)/clock_$(corner).txt PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_LIB_DIR=$(BUILD)/libs openroad -exit scripts/clock_report.tcl > $(P12)/clock_$(corner).log 2>&1 &&) true
	cat $(P12)/clock_slow.txt $(P12)/clock_fast.txt $(P12)/clock_typ.txt

p12-compare-views: $(P12_VIEWS)/altair_bse.lef
	python3 scripts/compare_views.py --views $(P12_VIEWS) --platform $(PLATFORM_DIR) --sram-libs $(BUILD)/libs \
		--signoff $(P12_SIGNOFF_OUT) --work $(P12)/compare_views | tee $(P12)/compare_views.tsv; \
		exit $${PIPESTATUS[0]}

P12_IR := $(P12)/ir

p12-ir: $(P12_GDS) flow/feed_points.py flow/ir_drop.tcl
	rm -rf $(P12_IR) && mkdir -p $(P12_IR)
	python3 flow/feed_points.py --def $(P12_RESULTS)/6_final.def --out $(P12_IR)
	grep -v '^set_driving_cell' $(P12_RESULTS)/6_final.sdc > $(P12_IR)/final.sdc
	RESULTS_DIR=$(P12_RESULTS) IR_DIR=$(P12_IR) IR_SDC=$(P12_IR)/final.sdc IR_LIBS="$(IR_LIBS)" \
		$(call layout_script,flow/ir_drop.tcl) > $(P12_IR)/ir_drop.log 2>&1
	cat $(P12_IR)/ir_drop.txt
	awk '/^VDD worst drop|^VSS worst drop/ { seen++; if ($$(NF - 4) + 0 > 3.0) bad = 1 } \
		END { if (seen != 2) { print "ir: expected a VDD and a VSS line"; exit 1 } exit bad }' $(P12_IR)/ir_drop.txt

p12-xcheck: $(P12_SRC)/.patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(P12_RTL_FILES)" XCHECK_DIR=$(P12)/xcheck

p12-scan-shift: $(P12_GDS)
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(P12_RESULTS) SCAN_DIR=$(P12)/scan

p12-long-runs: $(P12_SRC)/.patched
	$(MAKE) --no-print-directory long-runs LONG_RTL="$(P12_RTL_FILES)" LONG_TB=$(P12_SRC)/tb/altair_bse_tb.sv LONG_DIR=$(P12)/long

p12-own-checks: $(P12_GDS)
	scripts/ci_steps.sh p12-check-layout p12-check-overflow p12-clock-report p12-compare-views p12-ir p12-xcheck \
		p12-scan-shift p12-long-runs p12-equivalence lockstep lockstep-netlist lockstep-faults

# PICTURE
# The enable cells of slice 0's low macro beside its A_MEN pin (422.1, 202.6), for the run record.
doc/eco_1_2_cells.png: $(P12_GDS) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(P12_RESULTS)/6_final.def PICTURE_PNG=$@ \
		PICTURE_PREFIX=$(P12_PREFIX) PICTURE_AREA="352 192 492 292" openroad -gui -exit flow/eco_picture.tcl

p12-picture: doc/eco_1_2_cells.png

# POWER ESTIMATE
# The goal's estimate: release 1.1's per-instance power from its sign-off run, with each macro's clock
# pin at the duty that the patched RTL's workload run gives.
p12-power-estimate: $(P12_SRC)/.patched $(P12_EDITS)
	$(MAKE) --no-print-directory enable-count COUNT_RTL="$(P12_RTL_FILES)" COUNT_TB=$(P12_SRC)/tb/altair_bse_tb.sv \
		COUNT_DIR=$(P12)/enable_count
	python3 scripts/power_estimate.py --instances $(ECO_SIGNOFF_OUT)/power/instances.tsv \
		--activity $(ECO_SIGNOFF_OUT)/activity/activity.tcl \
		--macro-lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib --counts $(P12)/enable_count/workload.log \
		--cones $(P12_CONES) --margin-pct 2 --out $(P12)/power_estimate.json
