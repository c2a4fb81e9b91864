
# scan enable
# Sign-off holds scan_en by case analysis in both modes, so no functional path
# depends on it. The layout flow builds its tree to the budget that the test
# controller is given: settled two core cycles before a capture edge of either
# clock, and free to change as early as 8 ps before the last edge that must see
# its old value at FF, each with 20 ps to spare. On clk the two cycles are a
# multicycle path, since an input delay of minus one period would lie below the
# -min one, and the layout tool swaps the two. On ring_clk, whose period is far
# longer, the input delay takes up the rest of its period. The budget applies
# from the clock tree on, because timed in global placement as well it took 700
# to 900 more buffers on functional nets.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan_enable_margin 20
  set scan_enable_settle [expr {2 * $core_period - $scan_enable_margin}]
  set scan_enable [get_ports scan_en]
  set ring_period [get_property [get_clocks ring_clk] period]
  set_input_delay {*}$core -max $scan_enable_margin $scan_enable
  set_input_delay {*}$core -min [expr {-8 - $scan_enable_margin}] $scan_enable
  set_input_delay {*}$ring -max [expr {$ring_period - $scan_enable_settle}] -add_delay $scan_enable
  set_input_delay {*}$ring -min [expr {-8 - $scan_enable_margin}] -add_delay $scan_enable
  set_multicycle_path -setup 2 -from $scan_enable -to [get_clocks clk]
  set_multicycle_path -hold 1 -from $scan_enable -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
}
