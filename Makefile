SHELL := /bin/bash
ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(ROOT)/build/flow
STAMPS := $(BUILD)/stamps
NUM_CORES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES := $(sort $(wildcard rtl/*.sv))

include $(ROOT)/tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
RESULTS := $(BUILD)/results/ihp-sg13g2/altair_bse/base
PICTURE := $(BUILD)/pictures/placed.png
CHECK_FLOORPLAN_REPORT := $(BUILD)/check_floorplan.txt

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) $(FLOW_TOOL)

.PHONY: all synth floorplan place picture check-floorplan equivalence ci-flow clean-flow FORCE
all: place picture check-floorplan

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs' content and of the tools' versions. It is rewritten only
# when that hash changes, so a stage runs again when an input's content changes, whatever its date.
# $(1) stamp, $(2) input files, $(3) further words
define stamp
mkdir -p $(dir $(1))
{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/altair_bse.v
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/func.sdc

$(STAMPS)/synth.hash: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	mkdir -p $(RESULTS) && cp $(SYNTH_NETLIST) $(RESULTS)/1_synth.v

synth: $(SYNTH_NETLIST)

# FLOORPLAN
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SYNTH_DIR)/altair_bse.sdc constraints/func.sdc \
	flow/config.mk flow/floorplan.py flow/macro_place.tcl flow/pins.tcl flow/make_tracks.tcl \
	flow/fastroute.tcl flow/post_floorplan.tcl flow/scan_replace.tcl flow/ties.tcl flow/pdn.tcl

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS),$(LAYOUT_TOOL_VERSION))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.hash
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $(FLOORPLAN_DIR) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/altair_bse.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(FLOORPLAN_ODB)

# PLACEMENT
PLACE_DEF := $(RESULTS)/3_place.def
PLACE_INPUTS := $(FLOORPLAN_ODB) flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl flow/place_final.tcl \
	flow/export.tcl

$(STAMPS)/place.hash: $(FLOORPLAN_ODB) FORCE
	@$(call stamp,$@,$(PLACE_INPUTS),$(LAYOUT_TOOL_VERSION))

$(PLACE_DEF): $(STAMPS)/place.hash
	$(ORFS) do-place
	RESULTS_DIR=$(RESULTS) $(call layout_script,flow/export.tcl)

place: $(PLACE_DEF)

# PICTURE
$(STAMPS)/picture.hash: $(PLACE_DEF) FORCE
	@$(call stamp,$@,$(PLACE_DEF) flow/picture.tcl,)

$(PICTURE): $(STAMPS)/picture.hash
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ \
		openroad -exit flow/picture.tcl

picture: $(PICTURE)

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

include $(ROOT)/checks.mk
