SHELL := /bin/bash
ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(ROOT)/build/flow
STAMPS := $(BUILD)/stamps
NUM_CORES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# A grade of the engine runs this flow with a build folder, sources, constraints and flow settings of its
# own (grade/flow_133.mk). These defaults build releases 1.0 to 1.4.
FLOW_CONFIG := flow/config.mk
FLOW_CONFIG_FILES := flow/config.mk
SDC_DIR := constraints

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/tools/power.mk

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
RESULTS := $(BUILD)/results/ihp-sg13g2/altair_bse/base
PICTURE := $(BUILD)/pictures/placed.png
CHECK_FLOORPLAN_REPORT := $(BUILD)/check_floorplan.txt

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) \
	BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) $(FLOW_TOOL)

.PHONY: all synth floorplan place cts route gds views release-views compare-views clock-report ir check-layout picture picture-routed check-floorplan equivalence ci-flow clean-flow FORCE
all: place picture check-floorplan

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs' content and of the tools' versions. It is rewritten only
# when that hash changes, so a stage runs again when an input's content changes, whatever its date.
# $(1) stamp, $(2) input files, $(3) further words
# One shell line with a file of its own, so that two runs of make side by side can't mix their sums.
define stamp
mkdir -p $(dir $(1)) && new=$$(mktemp $(1).XXXXXX) && { sha256sum $(2); echo '$(3)'; } | sha256sum > $$new && \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/altair_bse.v
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_DIR)/flow.sdc $(SDC_DIR)/func.sdc

$(STAMPS)/synth.hash: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	mkdir -p $(RESULTS) && cp $(SYNTH_NETLIST) $(RESULTS)/1_synth.v

synth: $(SYNTH_NETLIST)

# SRAM VIEWS
# Run-time copies of the SRAM views that hold A_DOUT to the constraints' 64 fF in place of 6.4e-14 pF.
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/libs/$(SRAM)_$(corner).lib)

$(BUILD)/libs/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# FLOORPLAN
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SYNTH_DIR)/altair_bse.sdc $(SDC_DIR)/func.sdc $(SRAM_LIBS) \
	$(FLOW_CONFIG_FILES) flow/floorplan.py flow/macro_place.tcl flow/pins.tcl flow/make_tracks.tcl \
	flow/fastroute.tcl flow/post_floorplan.tcl flow/scan_replace.tcl flow/ties.tcl flow/corridor_rows.tcl flow/pdn.tcl

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS),$(LAYOUT_TOOL_VERSION))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.hash $(SRAM_LIBS)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $(FLOORPLAN_DIR) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/altair_bse.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(FLOORPLAN_ODB)

# PLACEMENT
PLACE_DEF := $(RESULTS)/3_place.def
PLACE_INPUTS := $(FLOORPLAN_ODB) $(FLOW_CONFIG_FILES) flow/scan_stitch.tcl flow/place_repair.tcl flow/place_final.tcl \
	flow/export.tcl

$(STAMPS)/place.hash: $(FLOORPLAN_ODB) FORCE
	@$(call stamp,$@,$(PLACE_INPUTS),$(LAYOUT_TOOL_VERSION))

$(PLACE_DEF): $(STAMPS)/place.hash
	$(ORFS) do-place
	RESULTS_DIR=$(RESULTS) EXPORT_STAGE=3_place $(call layout_script,flow/export.tcl)

place: $(PLACE_DEF)

# CLOCK TREE
CTS_ODB := $(RESULTS)/4_cts.odb
CTS_INPUTS := $(PLACE_DEF) $(FLOW_CONFIG_FILES) flow/cts.mk flow/cts_plan.tcl flow/cts_repair.tcl $(SDC_DIR)/flow.sdc $(SDC_DIR)/func.sdc

$(STAMPS)/cts.hash: $(PLACE_DEF) FORCE
	@$(call stamp,$@,$(CTS_INPUTS),$(LAYOUT_TOOL_VERSION))

$(CTS_ODB): $(STAMPS)/cts.hash
	$(ORFS) do-cts
	RESULTS_DIR=$(RESULTS) EXPORT_STAGE=4_cts $(call layout_script,flow/export.tcl)

cts: $(CTS_ODB)

# ROUTING
# Global routing must end without overflow, also after each incremental repair, before the detailed
# router starts. Fill cells (no decap) follow detailed routing.
ROUTE_ODB := $(RESULTS)/5_route.odb
ROUTE_INPUTS := $(RESULTS)/4_cts.def $(FLOW_CONFIG_FILES) flow/route.mk flow/grt_setup.tcl
LOGS := $(BUILD)/logs/ihp-sg13g2/altair_bse/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/altair_bse/base

$(STAMPS)/route.hash: $(CTS_ODB) FORCE
	@$(call stamp,$@,$(ROUTE_INPUTS),$(LAYOUT_TOOL_VERSION))

$(ROUTE_ODB): $(STAMPS)/route.hash
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	grep -A12 'Final congestion report' $(LOGS)/5_1_grt.log | grep -E '^Total +[0-9]+ +[0-9]+ .* 0 / +0 / +0$$'
	! ls $(REPORTS)/congestion_post_*.rpt 2>/dev/null
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	RESULTS_DIR=$(RESULTS) EXPORT_STAGE=5_route $(call layout_script,flow/export.tcl)

route: $(ROUTE_ODB)

# GDS
# The final report writes the final DEF, netlist and SPEF; the GDS is merged with the kit's cells
# and the SRAM layout.
GDS := $(RESULTS)/6_final.gds

$(STAMPS)/gds.hash: $(ROUTE_ODB) FORCE
	@$(call stamp,$@,$(RESULTS)/5_route.def $(FLOW_CONFIG_FILES) flow/route.mk,$(LAYOUT_TOOL_VERSION))

$(GDS): $(STAMPS)/gds.hash
	$(ORFS) do-finish do-gds

gds: $(GDS)

# HAND-OFF VIEWS
# GDS, DEF, the final netlist, the abstract LEF, SPEF at maximum, nominal and minimum RC, a timing model
# for each corner from its own parasitics, and each mode's constraints resolved at each corner.
VIEWS := $(BUILD)/views
VIEW_INPUTS := $(GDS) $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(SRAM_LIBS) \
	$(FLOORPLAN_DIR)/plan.json $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc flow/views.sh flow/views.tcl \
	flow/view_sdc.tcl flow/extract_rc.tcl flow/abstract_lef.py

$(STAMPS)/views.hash: $(GDS) FORCE
	@$(call stamp,$@,$(VIEW_INPUTS),$(LAYOUT_TOOL_VERSION) $(shell openroad -version 2>/dev/null))

$(VIEWS)/altair_bse.lef: $(STAMPS)/views.hash
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_LIB_DIR=$(BUILD)/libs \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLAN=$(FLOORPLAN_DIR)/plan.json \
		LAYOUT_RUN="$(call layout_script,)" flow/views.sh

views: $(VIEWS)/altair_bse.lef

# The released abstract and timing models are committed, and sign-off holds them equal to a rebuild.
release-views: $(VIEWS)/altair_bse.lef
	mkdir -p views
	cp $(VIEWS)/altair_bse.lef $(VIEWS)/altair_bse_*.lib views/

# CLOCK TREE REPORT
# Insertion delay and skew per clock, for the port registers and the SRAMs, on the final layout
# with each corner's own parasitics, one corner a session.
CLOCK_RC_slow := rcmax
CLOCK_RC_fast := rcmin
CLOCK_RC_typ := rcnom

clock-report: $(VIEWS)/altair_bse.lef
	$(foreach corner,slow fast typ,CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_SPEF=$(VIEWS)/altair_bse_$(CLOCK_RC_$(corner)).spef \
		CLOCK_SDC=$(SDC_DIR)/func.sdc CLOCK_CORNER=$(corner) CLOCK_REPORT=$(REPORTS)/clock_$(corner).txt PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_LIB_DIR=$(BUILD)/libs openroad -exit scripts/clock_report.tcl > $(REPORTS)/clock_$(corner).log 2>&1 &&) true
	cat $(REPORTS)/clock_slow.txt $(REPORTS)/clock_fast.txt $(REPORTS)/clock_typ.txt

# STATIC IR DROP
# Fed only where the chip's TopMetal2 straps cross the block's TopMetal1 pins (flow/feed_points.py),
# at the typical corner. ir/sources.toml holds the same points for sign-off.
IR := $(BUILD)/ir
IR_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(BUILD)/libs/$(SRAM)_typ_1p20V_25C.lib

$(IR)/ir_drop.txt: $(GDS) flow/feed_points.py flow/ir_drop.tcl
	rm -rf $(IR) && mkdir -p $(IR)
	python3 flow/feed_points.py --def $(RESULTS)/6_final.def --out $(IR)
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $(IR)/final.sdc
	RESULTS_DIR=$(RESULTS) IR_DIR=$(IR) IR_SDC=$(IR)/final.sdc IR_LIBS="$(IR_LIBS)" \
		$(call layout_script,flow/ir_drop.tcl) > $(IR)/ir_drop.log 2>&1
	cat $@
	awk '/^VDD worst drop|^VSS worst drop/ { seen++; if ($$(NF - 4) + 0 > 3.0) bad = 1 } \
		END { if (seen != 2) { print "ir: expected a VDD and a VSS line"; exit 1 } exit bad }' $@

ir: $(IR)/ir_drop.txt

# ROUTED LAYOUT CHECK
# The floorplan and scan checks on the routed design, before the final report drops the obstructions,
# with the abstract that the chip receives; then the final GDS against the keep-out and TopMetal2.
check-layout: $(ROUTE_ODB) $(VIEWS)/altair_bse.lef
	openroad -python -exit scripts/check_floorplan.py --def $(RESULTS)/5_route.def --outline $(FLOORPLAN_DIR)/outline.mk \
		--netlist $(SYNTH_NETLIST) --config flow/config.mk --platform $(PLATFORM_DIR) \
		--abstract $(VIEWS)/altair_bse.lef | tee $(BUILD)/check_layout.txt; exit $${PIPESTATUS[0]}
	$${PYTHON_EXE:?} scripts/check_gds_keepout.py --gds $(GDS) --plan $(FLOORPLAN_DIR)/plan.json \
		| tee $(BUILD)/check_gds_keepout.txt; exit $${PIPESTATUS[0]}

# VIEWS AGAINST THE LAYOUT
# Port slacks of each timing model against the flat layout with the same constraints and parasitics.
compare-views: $(VIEWS)/altair_bse.lef
	python3 scripts/compare_views.py --views $(VIEWS) --platform $(PLATFORM_DIR) --sram-libs $(BUILD)/libs \
		--signoff $(SIGNOFF_OUT)/altair_bse --work $(BUILD)/compare_views | tee $(BUILD)/compare_views.tsv; \
		exit $${PIPESTATUS[0]}

# PICTURE
$(STAMPS)/picture.hash: $(PLACE_DEF) FORCE
	@$(call stamp,$@,$(PLACE_DEF) flow/picture.tcl,)

$(PICTURE): $(STAMPS)/picture.hash
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ \
		openroad -exit flow/picture.tcl

picture: $(PICTURE)

ROUTED_PICTURE := $(BUILD)/pictures/routed.png

$(ROUTED_PICTURE): $(ROUTE_ODB) flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/5_route.def PICTURE_PNG=$@ \
		openroad -exit flow/picture.tcl

picture-routed: $(ROUTED_PICTURE)

# CHECKS
check-floorplan: $(PLACE_DEF)
	openroad -python -exit scripts/check_floorplan.py --def $(PLACE_DEF) --outline $(FLOORPLAN_DIR)/outline.mk \
		--netlist $(SYNTH_NETLIST) --config flow/config.mk --platform $(PLATFORM_DIR) | tee $(CHECK_FLOORPLAN_REPORT); \
		exit $${PIPESTATUS[0]}

equivalence: $(PLACE_DEF)
	$(call check_equivalence,$$(realpath -m $(BUILD)/equivalence),$(RESULTS)/3_place.v,$(SYNTH_DIR))

ci-flow: synth floorplan place check-floorplan equivalence

clean-flow:
	rm -rf $(BUILD)

include $(ROOT)/eco/eco.mk
include $(ROOT)/eco/eco_1_2.mk
include $(ROOT)/eco/eco_1_3.mk
include $(ROOT)/eco/eco_1_4.mk
include $(ROOT)/eco/eco_1_5.mk
include $(ROOT)/grade/grade_133.mk
include $(ROOT)/grade/flow_133.mk
include $(ROOT)/grade/eco_2_1.mk
include $(ROOT)/verif/proofs/proofs.mk
include $(ROOT)/tools/bench_133.mk
include $(ROOT)/checks.mk
include $(ROOT)/tools/lockstep.mk
include $(ROOT)/tools/ring_reset.mk
include $(ROOT)/tools/spares.mk
