# The 133 MHz grade runs the 120 MHz flow with its own constraints and the larger SRAM clock advance.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/grade_133/flow.sdc
export BSE_FLOW_SDC = $(PROJECT_DIR)/constraints/grade_133/flow.sdc

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_plan_133.tcl
