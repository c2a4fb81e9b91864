set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [$inst findITerm A]
    }
    if { $clock_pin == "NULL" } {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# the flop that a register output reaches through buffers and inverters
proc next_flop { inst } {
  set net [[$inst findITerm QN] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set forward NULL
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$load getMaster] isSequential] && [[$iterm getMTerm] getName] == "D" } {
        return $load
      }
      if { [$load findITerm A] != "NULL" && [$load findITerm Y] != "NULL" && [llength [$load getITerms]] <= 4 } {
        set forward [[$load findITerm Y] getNet]
      }
    }
    set net $forward
  }
  return NULL
}

# the tie and buffers that drove a scan output until the stitch
proc remove_unloaded { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver [driver_of $net]
  if { [llength [$net getITerms]] > 1 || ($driver == "NULL" && [llength [$net getITerms]] > 0) } {
    return
  }
  set inputs {}
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc bit_port { block name index } {
  set port [$block findBTerm "$name\[$index\]"]
  if { $port == "NULL" } {
    error "scan port $name\[$index\] not found"
  }
  return $port
}

# scan flops by clock domain
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || ![[$inst getMaster] isSequential] } {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  if { [string match *capture_stage* [$inst getName]] } {
    lappend first_stages $inst
  }
}

# each synchronizer's two stages travel as one unit, first stage ahead, so that no chain
# ends on a first stage and a first stage feeds nothing but its second
set partner [dict create]
foreach inst $first_stages {
  set second [next_flop $inst]
  if { $second == "NULL" } {
    error "synchronizer [$inst getName] has no second stage"
  }
  dict set partner $second $inst
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr ([$box xMin] + [$box xMax]) / 2] [expr ([$box yMin] + [$box yMax]) / 2]]
}

# split into strips by x, then go north on the west half and back south on the east half,
# so that both ends of every chain are near the south edge where the scan pins are
proc chains_by_location { units count } {
  set sorted [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [location [lindex $unit end]] 0]}]]
  set total [llength $sorted]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set strip [lrange $sorted [expr $chain * $total / $count] [expr ($chain + 1) * $total / $count - 1]]
    set half [expr [llength $strip] / 2]
    set west [lmap entry [lrange $strip 0 [expr $half - 1]] {list [lindex $entry 0] [lindex [location [lindex $entry 0 end]] 1]}]
    set east [lmap entry [lrange $strip $half end] {list [lindex $entry 0] [lindex [location [lindex $entry 0 end]] 1]}]
    set order [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
    set flops {}
    foreach entry $order {
      lappend flops {*}[lindex $entry 0]
    }
    lappend chains $flops
  }
  return $chains
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain,clock,length,first,last"
# chains per clock, so that none mixes clocks
set chain_index 0
foreach {clock count} [list clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)] {
  if { ![dict exists $domains $clock] } {
    error "no scan flops on $clock"
  }
  set units {}
  foreach inst [dict get $domains $clock] {
    if { [lsearch -exact [dict values $partner] $inst] >= 0 } {
      continue
    }
    if { [dict exists $partner $inst] } {
      lappend units [list [dict get $partner $inst] $inst]
    } else {
      lappend units [list $inst]
    }
  }

  foreach flops [chains_by_location $units $count] {
    set scan_in [bit_port $block scan_in $chain_index]
    set scan_out [bit_port $block scan_out $chain_index]
    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $previous
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the output was tied low until now
    set tied [$scan_out getNet]
    $scan_out connect $previous
    remove_unloaded $tied

    puts $chain_file "$chain_index,$clock,[llength $flops],[[lindex $flops 0] getName],[[lindex $flops end] getName]"
    puts "scan chain $chain_index on $clock: [llength $flops] flops"
    incr chain_index
  }
}
close $chain_file
