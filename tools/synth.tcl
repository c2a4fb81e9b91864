set_thread_count $::env(NUM_CORES)

foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# the level's macro definitions, such as a grade's added pipeline stages
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(DESIGN_NAME) {*}$defines {*}$::env(SYNTH_SOURCES)

# registers pair by name with the rtl, so that the sign-off rtl check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the constraints source the sign-off helper, which lies outside the project
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim at 92% of the period: at the full period every path came out sized to
# zero slack by the estimate, which left nothing for scan, wires and the tree.
set_layout_estimate -figures {aim 0.92}

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 10 > $::env(SYNTH_REPORTS)/checks.txt

write_netlist $::env(SYNTH_NETLIST)
