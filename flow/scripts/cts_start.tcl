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

source [file join [file dirname [info script]] port_buffers.tcl]
buffer_input_ports input
