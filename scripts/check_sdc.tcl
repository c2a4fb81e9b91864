# one timing session: a netlist, one corner, one SDC; prints the worst setup
# and hold slack and both at every port and register data pin for check_sdc
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, so in scan shift the gated registers would lose their clock and
# the mean arrival would count only the free ones. The test enables are held
# at 0 instead, which leaves the functional mode as it is.
set test_enables {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend test_enables $pin
    }
  }
}
set_case_analysis 0 $test_enables

# the delivered file must stand alone, so nothing may be sourced while it is read
if {$::env(CHECK_BUILT_TREE)} {
  set ::clock_tree_built 1
} else {
  rename source {}
  proc source {args} {
    error "the SDC sources [lindex $args end]"
  }
}

puts "check_sdc: read begin"
read_sdc $::env(CHECK_SDC)
puts "check_sdc: read end"

if {!$::env(CHECK_BUILT_TREE)} {
  set helpers [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] [namespace children :: *clock_arrival*]]
  if {[llength $helpers]} {
    error "the SDC left procedures of another file: $helpers"
  }
}

puts "check_sdc: worst [worst_slack -max] [worst_slack -min]"

set endpoints [concat [all_inputs -no_clocks] [all_outputs] [all_registers -data_pins]]
foreach pin $endpoints {
  puts "check_sdc: slack [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
puts "check_sdc: done"
