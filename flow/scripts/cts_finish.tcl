set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
