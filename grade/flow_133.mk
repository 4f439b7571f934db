# LAYOUT OF THE 133 MHZ GRADE
# The grade runs the flow of this Makefile in a folder of its own, with its sources, constraints and
# flow settings in place of release 1.0's. The trial runs release 1.4's sources the same way.
G133_FLOW_SETTINGS = SDC_DIR=constraints/grade_133 SYNTH_SDC=constraints/grade_133/flow.sdc \
	FLOW_CONFIG=flow/config_133.mk FLOW_CONFIG_FILES="flow/config.mk flow/config_133.mk flow/cts_plan_133.tcl" \
	CLOCK_ADVANCE_MIN=0.85 NUM_CORES=$(NUM_CORES)
G133_FLOW = $(MAKE) --no-print-directory $(G133_FLOW_SETTINGS) BUILD=$(G133)/flow RTL_FILES="$(G133_RTL_FILES)"
G133_RESULTS := $(G133)/flow/results/ihp-sg13g2/altair_bse/base

G133_STAGES := synth floorplan place cts route gds views clock-report ir check-layout check-floorplan equivalence \
	picture picture-routed compare-views
.PHONY: $(addprefix g133-,$(G133_STAGES)) t133-place t133-cts t133-picture

$(addprefix g133-,$(G133_STAGES)): g133-%: $(G133_SRC)/.patched
	$(G133_FLOW) $*

# TRIAL
# Release 1.4's sources, synthesized and placed at 7.5 ns with the SRAM clock advance.
T133 := $(ROOT)/build/trial_133
T133_FLOW = $(MAKE) --no-print-directory $(G133_FLOW_SETTINGS) BUILD=$(T133)/flow RTL_FILES="$(P14_RTL_FILES)"

t133-place t133-cts t133-picture: t133-%: $(P14_SRC)/.patched
	$(T133_FLOW) $*

# SPARE CELLS
# Release 1.3's spare plan (template, pitch, reach, ties and names) applied to the grade's routed layout,
# as a stage of its own on the finished database. The grade's final layout is this variant.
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

$(G133_SPARE_PLAN): $(G133_RESULTS)/6_final.gds flow/spare_plan.py
	python3 flow/spare_plan.py --def $(G133_RESULTS)/6_final.def --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--plan $(G133_FLOORPLAN)/plan.json --json $@ --tcl $(G133_SPARE_STAGE) | tee $(G133)/spare_plan.log; \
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
