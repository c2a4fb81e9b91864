# clock tree
# Timing is repaired in the hook after the tree, once the constraints are read
# again with the tree built, so that port budgets count from its mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_start.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
# Sign-off's hold at the fast corner read 0.7 ps below the flow's on the same layout,
# so 5 ps covers it; the ECO repairs again below that.
export HOLD_SLACK_MARGIN = 5

# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_finish.tcl
export ROUTE_SETUP_LIMIT = 15

# finish, kept apart so that its changes leave the routed layout standing
include $(FLOW_DIR)/finish.mk
