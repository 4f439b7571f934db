# The 133 MHz grade runs the 120 MHz flow with its own constraints and the larger SRAM clock advance.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/grade_133/flow.sdc
export BSE_FLOW_SDC = $(PROJECT_DIR)/constraints/grade_133/flow.sdc

# FLOORPLAN
# Each SRAM's tied pins share two tie cells of each value, one for each half of the pin edge.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan_133.tcl

# PLACEMENT AND CLOCK TREE
# Repairs estimate the slow and fast corners with sign-off's RC factors (flow/rc_corners_133.tcl).
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair_133.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/cts_plan_133.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair_133.tcl

# PINS
# The pins stand where release 1.4's released abstract has them, so the grade drops into its place.
# They move there once the pin placer has run, ahead of the placement that sees them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pins_frozen.tcl
export BSE_FROZEN_PINS = $(PROJECT_DIR)/views/altair_bse.lef

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup_133.tcl
