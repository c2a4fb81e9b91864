# Each corner reads the parasitics of the ECO's last extraction on its own, which is
# how sign-off extracts and reads them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FINAL_SPEF)
}

foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  puts [format "final %s: setup %.1f ps, setup tns %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst slews at the slow corner, beside sign-off's electrical report
report_check_types -max_slew -max_count 20 -scenes slow -digits 1

# router's check on the finished layout, fillers included
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
