# The chains were stitched by location before the tree stood, and a hop between
# two leaves takes the skew between them as hold. Each chain keeps its flip-flops
# and ports and is stitched again leaf by leaf.

# An SI can sit behind buffers or pairs of inverters on its QN's net.
proc scan_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# the next SI pin or scan output after a net, through buffers and inverters
proc scan_successor { net } {
  set pending [list [list $net 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set found {}
    foreach port [$net getBTerms] {
      if { [string match scan_out* [$port getName]] } {
        set found [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
        set found [list flop $iterm]
      }
    }
    if { [llength $found] > 0 } {
      if { $inverted } {
        error "scan path from [$net getName] is inverted"
      }
      return $found
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [scan_repeater $inst] } {
        set flip [string match *INV* [[$inst getMaster] getName]]
        lappend pending [list [[$inst findITerm Y] getNet] [expr $inverted ^ $flip]]
      }
    }
  }
  return [list none NULL]
}

proc scan_leaf { inst } {
  return [[$inst findITerm CLK] getNet]
}

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr ([$box xMin] + [$box xMax]) / 2] [expr ([$box yMin] + [$box yMax]) / 2]]
}

proc scan_distance { from to } {
  return [expr abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])]
}

proc leaf_crossings { flops } {
  set count 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if { [scan_leaf $previous] != [scan_leaf $next] } {
      incr count
    }
  }
  return $count
}

# buffers and inverters left driving nothing once an SI has moved
proc remove_unloaded_buffers { net } {
  while { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if { ![$driver isOutputSignal] || ![scan_repeater $inst] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if { $input == "NULL" } {
      return
    }
    set net $input
  }
}

# chains as stitched
set chain_file [open $::env(SCAN_CHAIN_FILE)]
set chain_text [read $chain_file]
close $chain_file
set chain_lines [split [string trimright $chain_text \n] \n]
set chain_header [lindex $chain_lines 0]
set chain_rows [dict create]
foreach line [lrange $chain_lines 1 end] {
  set row [split $line ,]
  dict set chain_rows [lindex $row 0] $row
}

set flop_count 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    incr flop_count
  }
}

set crossings_before 0
set crossings_after 0
dict for {index row} $chain_rows {
  lassign $row chain clock length
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  lassign [scan_successor [$scan_in getNet]] kind pin
  if { $kind != "flop" } {
    error "scan_in\[$index\] reaches no flip-flop"
  }
  set head [$pin getNet]
  set flops {}
  while { $kind == "flop" && [llength $flops] <= $flop_count } {
    lappend flops [$pin getInst]
    lassign [scan_successor [[[$pin getInst] findITerm QN] getNet]] kind pin
  }
  if { $kind != "port" || [$pin getName] != "scan_out\[$index\]" } {
    error "scan chain $index does not end at scan_out\[$index\]"
  }
  if { [llength $flops] != $length } {
    error "scan chain $index has [llength $flops] flip-flops where the chain file has $length"
  }

  # the output buffer, or the port where there is none
  set tail $pin
  foreach iterm [[$pin getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set tail [$inst findITerm A]
    }
  }

  # a synchronizer's first stage stays just ahead of its second
  set units {}
  for { set position 0 } { $position < [llength $flops] } { incr position } {
    set inst [lindex $flops $position]
    if { [string match *capture_stage* [$inst getName]] } {
      if { $position == [llength $flops] - 1 } {
        error "scan chain $index ends on the synchronizer stage [$inst getName]"
      }
      incr position
      lappend units [list $inst [lindex $flops $position]]
    } else {
      lappend units [list $inst]
    }
  }

  # units by leaf of their first flip-flop
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [scan_leaf [lindex $unit 0]] $unit
  }

  # leaves north on the west half and back south on the east half, as at the stitch,
  # so that both chain ends stay near the scan pins
  set centres {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    set count 0
    foreach unit $members {
      foreach inst $unit {
        lassign [scan_location $inst] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
        incr count
      }
    }
    lappend centres [list $leaf [expr $x / $count] [expr $y / $count]]
  }
  set centres [lsort -integer -index 1 $centres]
  set half [expr ([llength $centres] + 1) / 2]
  set leaf_order [concat [lsort -integer -index 2 [lrange $centres 0 [expr $half - 1]]] \
    [lsort -integer -decreasing -index 2 [lrange $centres $half end]]]

  # within a leaf, each next unit is the nearest to the last
  set box [$scan_in getBBox]
  set here [list [expr ([$box xMin] + [$box xMax]) / 2] [expr ([$box yMin] + [$box yMax]) / 2]]
  set order {}
  foreach entry $leaf_order {
    set left [dict get $groups [lindex $entry 0]]
    while { [llength $left] > 0 } {
      set best 0
      set best_distance -1
      for { set candidate 0 } { $candidate < [llength $left] } { incr candidate } {
        set distance [scan_distance $here [scan_location [lindex $left $candidate 0]]]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $candidate
          set best_distance $distance
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}$unit
      set here [scan_location [lindex $unit end]]
    }
  }

  # stitch in the new order
  set released {}
  set previous $head
  foreach inst $order {
    set pin [$inst findITerm SI]
    if { [$pin getNet] != $previous } {
      lappend released [[$pin getNet] getName]
      $pin disconnect
      $pin connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if { [$tail getNet] != $previous } {
    lappend released [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
  }
  foreach name $released {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      remove_unloaded_buffers $net
    }
  }

  set before [leaf_crossings $flops]
  set after [leaf_crossings $order]
  incr crossings_before $before
  incr crossings_after $after
  puts "scan chain $index on $clock: $length flops on [llength $leaf_order] leaves, $after hops between leaves where there were $before"
  dict set chain_rows $index [list $index $clock $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts "scan hops between leaves: $crossings_after, were $crossings_before"

set text "$chain_header\n"
dict for {index row} $chain_rows {
  append text "[join $row ,]\n"
}
if { $text != $chain_text } {
  set chain_file [open $::env(SCAN_CHAIN_FILE) w]
  puts -nonewline $chain_file $text
  close $chain_file
}
