# The clock trunks route on M4 to M7, at 12 to 20 ohm/um, so the tree is estimated
# with M5's values in place of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# The memories come off the clock root before the tree is built, or the tree builder
# clocks them on a macro tree of their own, well ahead of the registers. They are put
# back on the register tree once it stands.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::memory_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"

# Every input that switches needs a buffer at its port, and nothing else on the
# port's net. The port buffering of placement left an input without one where it
# reaches a single register (rst_n), and others where a load sits beside the
# buffer, so any such input gets one here. The new names carry no brackets,
# which the parasitics of the final netlist would escape differently.
set clock_ports {}
foreach clock [get_clocks *] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "INPUT" || $net == "NULL" || [lsearch -exact $clock_ports [$port getName]] >= 0 } {
    continue
  }
  set loads [$net getITerms]
  set buffered [expr [llength $loads] == 1]
  foreach iterm $loads {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { !$buffered && [llength $loads] > 0 } {
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name ${name}_input -net_name ${name}_buffered
    puts "input buffer added at [$port getName]"
  }
}
