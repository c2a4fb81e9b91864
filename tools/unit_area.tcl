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

# each unit kept whole, so that its cells can be counted against the rows it is given
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_layout_estimate -figures {aim 0.92}

synthesize

report_cell_usage > $::env(UNIT_AREA_REPORT)
