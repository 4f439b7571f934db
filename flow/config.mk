FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = altair_bse
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(BUILD_DIR)
export NUM_CORES ?= 8

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# SYNTHESIS
# The netlist comes from the project's own synthesis step, so the flow only copies it in.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/altair_bse.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, which no cell meets, and repair put a
# buffer on every read data pin for it. The flow reads run-time copies that hold A_DOUT to 64 fF, as
# the constraints do. SRAM_LIB_DIR is made by the Makefile.
SRAM_LIB_DIR ?= $(BUILD_DIR)/libs
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib

# Repair works on the slow and the fast corner at once, so that hold into the SRAMs is mended where it is worst.
export CORNERS = slow fast

# Buffers that synthesis left on wide nets are taken out and rebuilt by placement-aware repair.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline, the macro slots and the pin regions are derived from the netlist by floorplan.py.
FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FLOORPLAN_PLAN = $(FLOORPLAN_DIR)/plan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl

# The read registers and hold cells belong at the SRAM pins, so the macros get no halo.
export MACRO_PLACE_HALO = 0 0

export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid, and TopMetal2 is the chip's.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan flops are swapped in before the grid is built, since scan replacement on this kit fails once it
# exists. Tie cells are then grouped, one for each SRAM and value and one for each other tied pin.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export PRE_PDN_TCL = $(FLOW_DIR)/corridor_rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The scan chains are stitched by place after the first global placement, before the pins are placed.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Channels are sized for 55% after the tree and repair, so the placer spreads no denser than that.
export PLACE_DENSITY = 0.55

# Timing-driven placement stays off, as for scan on this kit. Setup is repaired after buffering and
# again on the legal placement, which then checks its constraints, cells and supplies.
export GPL_TIMING_DRIVEN = 0
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_final.tcl

# Settings of the clock tree and of routing live in files of their own, so that a change to them
# runs the flow again from that stage only.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
