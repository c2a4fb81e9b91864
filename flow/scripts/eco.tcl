source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# the loader leaves free the cells that the other stages bar
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] port_buffers.tcl]
set_propagated_clock [all_clocks]

# parasitics of the routed layout from the extractor that sign-off uses, read by each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc violations { } {
  set found {}
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    if { $setup < 0 } {
      lappend found "setup at $corner"
    }
    if { $hold < $::env(ECO_HOLD_LIMIT) } {
      lappend found "hold at $corner"
    }
  }
  if { [llength [unbuffered_input_ports]] > 0 } {
    lappend found "inputs without a lone port buffer"
  }
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "eco: $slews slew and $loads capacitance violations"
  if { $slews > 0 || $loads > 0 } {
    lappend found "slew or load limits"
  }
  return $found
}

set found [violations]
if { [llength $found] == 0 } {
  puts "eco: nothing to repair"
} elseif { !$::env(ECO_REPAIR) } {
  puts "eco: left after the last round: [join $found {, }]"
} else {
  puts "eco: repairing [join $found {, }]"

  # one round on the routed layout: new and resized cells move, the rest stay
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)
  buffer_input_ports eco
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
