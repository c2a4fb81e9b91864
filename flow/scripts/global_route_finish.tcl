# Detailed routing starts only on a global route with setup nearly met. The router
# itself fails on an edge without a free track, so an overflow never gets here.
# Edges over the derated capacity that still have free tracks are counted for the
# run records.
set congestion_file $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $congestion_file
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_file
set derated_edges 0
if { [file exists $congestion_file] } {
  set report [open $congestion_file]
  set derated_edges [regexp -all {violation type} [read $report]]
  close $report
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
set worst [worst_slack -max]
puts [format "global route: %d edges over the derated capacity, setup slack %.1f ps" $derated_edges $worst]
if { $worst < -$::env(ROUTE_SETUP_LIMIT) } {
  error [format "setup misses by %.1f ps at global route, more than the %s ps that detailed routing may start with" \
    [expr -$worst] $::env(ROUTE_SETUP_LIMIT)]
}
