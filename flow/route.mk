# ROUTING
# Global routing keeps its own per-layer capacity and fails on any overflow. Antennas are repaired
# after global and after detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
# Decap cells break rule M1.b here, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
