# RELEASE 1.1 ECO
# Release 1.0 is built from the frozen sources above. The ECO applies the patches in eco/ to a copy of
# those sources, resynthesizes the copy and edits a copy of release 1.0's routed database.
ECO := $(ROOT)/build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONFIG := signoff/altair_bse_eco.toml

.PHONY: eco-sources eco-synth eco-edits eco-layout eco-views eco-release-views eco-equivalence eco-function \
	eco-signoff-run eco-check-layout eco-check-overflow eco-clock-report eco-compare-views eco-ir eco-xcheck eco-scan-shift \
	eco-long-runs eco-own-checks eco-picture

# PATCHED SOURCES
$(STAMPS)/eco_sources.hash: FORCE
	@$(call stamp,$@,$(RTL_FILES) tb/altair_bse_tb.sv $(ECO_PATCHES),)

$(ECO_SRC)/.patched: $(STAMPS)/eco_sources.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ROOT)/$(patch) &&) true
	touch $@

eco-sources: $(ECO_SRC)/.patched

# SYNTHESIS OF THE PATCHED COPY
# The same synthesis script as release 1.0, on the patched RTL.
ECO_SYNTH_DIR := $(ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/altair_bse.v

$(STAMPS)/eco_synth.hash: $(ECO_SRC)/.patched FORCE
	@$(call stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/func.sdc,$(SYNTH_TOOL_VERSION))

$(ECO_SYNTH_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.hash
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR))

eco-synth: $(ECO_SYNTH_NETLIST)

# CHANGED REGISTERS AND THEIR CONES
# Release 1.0's netlist against the patched one, register by register, gives the registers whose next
# state changed. Their cones in the patched netlist become edits of release 1.0's routed database.
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/altair_bse/eco
ECO_CHANGED := $(ECO)/changed_registers.txt
ECO_EDITS := $(ECO)/edits.tcl
ECO_CONES := $(ECO)/cones.json

$(ECO_CHANGED): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) tools/changed_registers.py
	$(call changed_registers,$$(realpath -m $(ECO)/diff),$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$@)

$(ECO_EDITS): $(ECO_CHANGED) $(GDS) flow/eco_cones.py scripts/scan_chains.py
	python3 flow/eco_cones.py --changed $(ECO_CHANGED) --synth $(ECO_SYNTH_NETLIST) --routed $(RESULTS)/6_final.v \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--macro-lef $(PLATFORM_DIR)/lef/$(SRAM).lef --edits $@ --summary $(ECO_CONES)

eco-edits: $(ECO_EDITS)

# ECO ON THE ROUTED DATABASE
# The edits, placement of the new cells with all others locked, incremental global routing without
# overflow, antenna repair, detailed routing and fill, on release 1.0's final database. The final
# report and the GDS merge then run as for release 1.0, in a flow variant of their own.
ECO_ODB := $(ECO_RESULTS)/6_1_fill.odb
ECO_LOG := $(ECO)/eco.log

$(ECO_ODB): $(ECO_EDITS) flow/eco.tcl flow/grt_setup.tcl
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	ECO_START=$(RESULTS) ECO_OUT=$(ECO_RESULTS) ECO_EDITS=$(ECO_EDITS) ECO_CHANGED=$(ECO_CHANGED) \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(BUILD)/libs FLOW_DIR=$(ROOT)/flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 NUM_CORES=$(NUM_CORES) \
		$(call layout_script,flow/eco.tcl) > $(ECO_LOG) 2>&1 || { tail -30 $(ECO_LOG); exit 1; }
	grep -E '^eco: ' $(ECO_LOG) | grep -v ' start '
	grep -A12 'Layer  *Resource' $(ECO_LOG) | grep -E '^Total +[0-9]+ +[0-9]+ .* 0 / +0 / +0$$'
	[ ! -s $(ECO_RESULTS)/eco_drc.rpt ] && grep -q 'Found 0 net violations' $(ECO_LOG) && grep -q 'Found 0 pin violations' $(ECO_LOG)
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

ECO_GDS := $(ECO_RESULTS)/6_final.gds

$(ECO_GDS): $(ECO_ODB)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	RESULTS_DIR=$(ECO_RESULTS) EXPORT_STAGE=6_1_fill $(call layout_script,flow/export.tcl)

eco-layout: $(ECO_GDS)

# HAND-OFF VIEWS OF RELEASE 1.1
# Made as release 1.0's are, from the ECO's final layout.
ECO_VIEWS := $(ECO)/views

$(ECO_VIEWS)/altair_bse.lef: $(ECO_GDS) $(SRAM_LIBS) flow/views.sh flow/views.tcl flow/view_sdc.tcl flow/extract_rc.tcl \
		flow/abstract_lef.py
	rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	RESULTS_DIR=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(BUILD)/libs \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLAN=$(FLOORPLAN_DIR)/plan.json VIEWS_TARGET="make eco-views" \
		LAYOUT_RUN="$(call layout_script,)" flow/views.sh

eco-views: $(ECO_VIEWS)/altair_bse.lef

# Release 1.1's abstract and timing models are committed; release 1.0's stay at its own commit.
eco-release-views: $(ECO_VIEWS)/altair_bse.lef
	mkdir -p views
	cp $(ECO_VIEWS)/altair_bse.lef $(ECO_VIEWS)/altair_bse_*.lib views/

# EQUIVALENCE
# The ECO's final netlist against the patched RTL.
eco-equivalence: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence: $(ECO_GDS)
	$(call check_equivalence,$$(realpath -m $(ECO)/equivalence),$(ECO_RESULTS)/6_final.v,$(ECO_SYNTH_DIR))

# SIGN-OFF OF RELEASE 1.1
ECO_SIGNOFF_OUT := build/signoff/altair_bse_eco

eco-function: $(ECO_SRC)/.patched
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-function

eco-signoff-run: $(ECO_GDS) $(ECO_VIEWS)/altair_bse.lef
	signoff run $(ECO_CONFIG) -j 12 --out $(ECO_SIGNOFF_OUT)

# OWN CHECKS ON THE ECO
# The checks of release 1.0's own list, on the ECO's layout, netlist and patched sources.
eco-check-layout: $(ECO_GDS) $(ECO_VIEWS)/altair_bse.lef
	openroad -python -exit scripts/check_floorplan.py --def $(ECO_RESULTS)/6_1_fill.def --outline $(FLOORPLAN_DIR)/outline.mk \
		--netlist $(ECO_SYNTH_NETLIST) --config flow/config.mk --platform $(PLATFORM_DIR) \
		--abstract $(ECO_VIEWS)/altair_bse.lef | tee $(ECO)/check_layout.txt; exit $${PIPESTATUS[0]}
	$${PYTHON_EXE:?} scripts/check_gds_keepout.py --gds $(ECO_GDS) --plan $(FLOORPLAN_DIR)/plan.json \
		| tee $(ECO)/check_gds_keepout.txt; exit $${PIPESTATUS[0]}

eco-check-overflow: $(ECO_ODB)
	python3 scripts/check_overflow.py $(ECO_LOG)
	! test -s $(ECO_RESULTS)/congestion_eco.rpt

eco-clock-report: $(ECO_VIEWS)/altair_bse.lef
	$(foreach corner,slow fast typ,CLOCK_DEF=$(ECO_RESULTS)/6_final.def CLOCK_SPEF=$(ECO_VIEWS)/altair_bse_$(CLOCK_RC_$(corner)).spef \
		CLOCK_CORNER=$(corner) CLOCK_REPORT=$(ECO)/clock_$(corner).txt PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_LIB_DIR=$(BUILD)/libs openroad -exit scripts/clock_report.tcl > $(ECO)/clock_$(corner).log 2>&1 &&) true
	cat $(ECO)/clock_slow.txt $(ECO)/clock_fast.txt $(ECO)/clock_typ.txt

eco-compare-views: $(ECO_VIEWS)/altair_bse.lef
	python3 scripts/compare_views.py --views $(ECO_VIEWS) --platform $(PLATFORM_DIR) --sram-libs $(BUILD)/libs \
		--signoff $(ECO_SIGNOFF_OUT) --work $(ECO)/compare_views | tee $(ECO)/compare_views.tsv; \
		exit $${PIPESTATUS[0]}

ECO_IR := $(ECO)/ir

eco-ir: $(ECO_GDS) flow/feed_points.py flow/ir_drop.tcl
	rm -rf $(ECO_IR) && mkdir -p $(ECO_IR)
	python3 flow/feed_points.py --def $(ECO_RESULTS)/6_final.def --out $(ECO_IR)
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_IR)/final.sdc
	RESULTS_DIR=$(ECO_RESULTS) IR_DIR=$(ECO_IR) IR_SDC=$(ECO_IR)/final.sdc IR_LIBS="$(IR_LIBS)" \
		$(call layout_script,flow/ir_drop.tcl) > $(ECO_IR)/ir_drop.log 2>&1
	cat $(ECO_IR)/ir_drop.txt
	awk '/^VDD worst drop|^VSS worst drop/ { seen++; if ($$(NF - 4) + 0 > 3.0) bad = 1 } \
		END { if (seen != 2) { print "ir: expected a VDD and a VSS line"; exit 1 } exit bad }' $(ECO_IR)/ir_drop.txt

eco-xcheck: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO)/xcheck

eco-scan-shift: $(ECO_GDS)
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(ECO_RESULTS) SCAN_DIR=$(ECO)/scan

eco-long-runs: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory long-runs LONG_RTL="$(ECO_RTL_FILES)" LONG_TB=$(ECO_SRC)/tb/altair_bse_tb.sv LONG_DIR=$(ECO)/long

eco-own-checks: $(ECO_GDS)
	scripts/ci_steps.sh eco-check-layout eco-check-overflow eco-clock-report eco-compare-views eco-ir eco-xcheck \
		eco-scan-shift eco-long-runs eco-equivalence

# PICTURE
# The area around the new cells, which are highlighted, for the run record.
doc/eco_cells.png: $(ECO_GDS) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$@ \
		openroad -gui -exit flow/eco_picture.tcl

eco-picture: doc/eco_cells.png
