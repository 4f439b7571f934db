# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves and every buffer of the tree. Skew is bounded at
# 150 ps, gated branches included. A root buffer distance (100 um, taken as 151 um) made the tree 17
# to 25 levels deep with 800 ps of skew, so the tree builder places its own trunk buffers. The SRAMs
# are clocked early on purpose (flow/cts_plan.tcl), which the tree builds as skew.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -latency_as_skew -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_DIR)/cts_plan.tcl

# Port budgets count from the clock's mean arrival, so timing is repaired only after the tree is
# built and the constraints are read again (flow/cts_repair.tcl), at the slow and the fast corner.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export BSE_FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# Hold into the SRAMs needs about 1 ns at the slow corner, so repair keeps a margin there.
export HOLD_SLACK_MARGIN = 0.1

