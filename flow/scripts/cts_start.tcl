# clock wires are routed from m5 up, not at the platform's average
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
