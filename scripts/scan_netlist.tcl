read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# chain table: flip-flops and inverting cells from scan_in[i] to scan_out[i]
# The search from each scan output net crosses single-input cells, so that
# buffers and inverters that repair may add between a QN and the next SI are
# counted. The nearest SI or scan_out wins.
proc single_output {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs != 1} {
    return NULL
  }
  return $output
}

proc next_stage {net} {
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverters
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [single_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
        lappend pending [list [$output getNet] [expr {$inverters + [string match *INV $kind]}]]
      }
    }
  }
  return [list none "" 0]
}

set table [open $::env(SCAN_TABLE) w]
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops 0
  set inverters 0
  set end -
  while {$net ne "NULL" && $flops < 100000} {
    lassign [next_stage $net] kind found count
    incr inverters $count
    if {$kind ne "flop"} {
      if {$kind eq "port"} {
        set end $found
      }
      break
    }
    incr flops
    set net [[$found findITerm QN] getNet]
  }
  puts $table "$index $flops $inverters $end"
  puts "chain $index: $flops flip-flops, $inverters inverters, ends at $end"
  incr index
}
close $table

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
