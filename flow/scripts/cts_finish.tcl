set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The tree builder names no clock on its nets, so a leaf is traced up through
# buffers and inverters to the port that roots it.
proc root_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# Each memory takes the clock of the nearest leaf buffer that drives flip-flops of its
# clock. A leaf that drives clock gates is passed over: a memory's clock pin there
# slows the edge into the gates and delays every gated branch behind them.
set leaves [dict create]
foreach net [$block getNets] {
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set gates 1
    }
  }
  if { $gates } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      dict lappend leaves [root_port $net] $net
      break
    }
  }
}
# Two memories on one leaf slowed its edge at the flip-flops to 78 ps at TT, over the
# 60 ps that sign-off allows, so each leaf takes one memory at most.
set taken {}
foreach entry $::memory_clock_pins {
  lassign $entry pin root_name
  if { ![dict exists $leaves $root_name] } {
    error "no leaf of the $root_name tree for [[$pin getInst] getName]"
  }
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net [dict get $leaves $root_name] {
    if { [lsearch -exact $taken $net] >= 0 } {
      continue
    }
    lassign [[driver_of $net] getAvgXY] found driver_x driver_y
    set distance [expr abs($driver_x - $x) + abs($driver_y - $y)]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "no free leaf of the $root_name tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  lappend taken $best

  # A memory up to 44 um from its leaf slowed the edge at that leaf's flip-flops
  # to 67 ps at TT, over the 60 ps that sign-off allows, so the memory takes the
  # clock through a buffer of its own beside the leaf's driver.
  lassign [[driver_of $best] getAvgXY] found driver_x driver_y
  set units [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [sta::find_pin "[[$pin getInst] getName]/clk"] \
    -location [list [expr double($driver_x) / $units] [expr double($driver_y) / $units]] \
    -buffer_name memory_clock -net_name memory_clock]
  puts [format "memory %s clocked from %s through %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [get_full_name $buffer] [expr double($best_distance) / $units]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
