
# scan enable
# Sign-off holds scan_en by case analysis in both modes, so no functional path
# depends on it. The layout flow builds its tree to the budget that the test
# controller is given: settled two cycles of its clock before a capture edge, and
# held 8 ps past that edge at FF, each with 20 ps to spare. The two cycles are a
# multicycle path, since an input delay of minus one period would lie below the
# -min one, and the layout tool swaps the two. The budget applies from the clock
# tree on, because timed in global placement as well it took 700 to 900 more
# buffers on functional nets.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan_enable_margin 20
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$core -max $scan_enable_margin $scan_enable
  set_input_delay {*}$core -min [expr {-8 - $scan_enable_margin}] $scan_enable
  set_input_delay {*}$ring -max $scan_enable_margin -add_delay $scan_enable
  set_input_delay {*}$ring -min [expr {-8 - $scan_enable_margin}] -add_delay $scan_enable
  set_multicycle_path -setup 2 -from $scan_enable
  set_multicycle_path -hold 1 -from $scan_enable
  set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
}
