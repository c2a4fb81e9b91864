# finish: fillers after detailed routing, then the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_start.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_finish.tcl
