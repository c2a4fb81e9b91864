# one corner's timing view, alone in its session so that no other corner's
# libraries bear on its clock-to-output times
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min

# the model would count the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_FILE)
