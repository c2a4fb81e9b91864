proc stop {text} {
  puts "unit_places: FAIL $text"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$memory.lef
}
set layout $::env(PLACES_DEF)
if {![file readable $layout]} {
  stop "no layout $layout"
}
if {[catch {read_def $layout} message]} {
  stop "the DEF cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "$layout holds no cells"
}
set dbu [$block getDefUnits]

# a unit is the first level of the hierarchy, and the second one inside the datapath
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] eq "u_datapath" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# named cells and memories seed their units
set logic {}
set queue {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set type [[$inst getMaster] getType]
  set name [$inst getName]
  if {$type eq "BLOCK"} {
    set unit($inst) [unit_of $name]
    lappend queue $inst
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_c* $name]} continue
  lappend logic $inst
  set candidate($inst) 1
  set label [unit_of $name]
  if {$label ne ""} {
    set unit($inst) $label
    set named($inst) 1
    lappend queue $inst
  }
}
if {[array size named] == 0} {
  stop "$layout has no cell with a hierarchical name"
}

# The synthesis names its gates by number, so a gate takes the unit of the
# nearest named cell, counted in gates along signal nets. Clock nets and nets
# of more than 24 pins (resets, scan enable) are not followed, because their
# buffers serve every unit.
set fanout_limit 24
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists expanded($net)]} continue
    set expanded($net) 1
    if {[$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] > $fanout_limit} continue
    foreach other $terms {
      set next [$other getInst]
      if {[info exists candidate($next)] && ![info exists unit($next)]} {
        set unit($next) $unit($inst)
        lappend queue $next
      }
    }
  }
}

# cells by unit
set cells [dict create]
set named_counts [dict create]
set slvt_counts [dict create]
foreach inst $logic {
  set label [expr {[info exists unit($inst)] ? $unit($inst) : "(none)"}]
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    dict incr slvt_counts $label
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  dict lappend cells $label [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $area]
  if {[info exists named($inst)]} {
    dict incr named_counts $label
  }
}

# Each side of the core box leaves out 2.5% of the unit's area, so the box
# holds at least 90% of it.
proc percentile {values share} {
  set total 0.0
  foreach pair $values {
    set total [expr {$total + [lindex $pair 1]}]
  }
  set sum 0.0
  foreach pair [lsort -real -index 0 $values] {
    set sum [expr {$sum + [lindex $pair 1]}]
    if {$sum >= $share * $total} {
      return [lindex $pair 0]
    }
  }
  return [lindex $pair 0]
}

set places [dict create]
dict for {label list} $cells {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  set xs {}
  set ys {}
  foreach cell $list {
    lassign $cell left bottom right top area
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set total [expr {$total + $area}]
    set sum_x [expr {$sum_x + $area * $x}]
    set sum_y [expr {$sum_y + $area * $y}]
    lappend xs [list $x $area]
    lappend ys [list $y $area]
  }
  set core [list [percentile $xs 0.025] [percentile $ys 0.025] [percentile $xs 0.975] [percentile $ys 0.975]]
  lassign $core cx0 cy0 cx1 cy1
  set inside 0.0
  foreach cell $list {
    lassign $cell left bottom right top area
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
      set inside [expr {$inside + $area}]
    }
  }
  set count [expr {[dict exists $named_counts $label] ? [dict get $named_counts $label] : 0}]
  dict set places $label [list [llength $list] $count $total [list $x0 $y0 $x1 $y1] $core [expr {100 * $inside / $total}] [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

puts [format "%-24s %6s %5s %8s  %-31s  %-31s %4s  %s" unit cells named "um2" "cell box (um)" "core box (um)" "%" "centre (um)"]
foreach label [lsort [dict keys $places]] {
  lassign [dict get $places $label] count count_named total box core share x y
  puts [format "%-24s %6d %5d %8.1f  %6.1f %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f %6.1f  %4.1f  %6.1f %6.1f" \
    $label $count $count_named $total {*}$box {*}$core $share $x $y]
}

# channels: the gaps between the memories, below the tops of those on the row's foot
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getBBox] : [continue]}}]
if {[llength $memories] == 0} {
  stop "$layout has no memories"
}
set foot [tcl::mathfunc::min {*}[lmap box $memories {$box yMin}]]
set row_top 0
set spans {}
foreach box $memories {
  if {[$box yMin] == $foot} {
    set row_top [expr {max($row_top, [um [$box yMax]])}]
  }
  lappend spans [list [um [$box xMin]] [um [$box xMax]]]
}
set core_area [$block getCoreArea]
set edge [um [$core_area xMin]]
set channels {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {$left > $edge} {
    lappend channels [list $edge $left]
  }
  set edge [expr {max($edge, $right)}]
}
if {[um [$core_area xMax]] > $edge} {
  lappend channels [list $edge [um [$core_area xMax]]]
}

puts [format "\narea below the memory tops (y %.2f um), by channel (x um)" $row_top]
foreach label [lsort [dict keys $places]] {
  set total [lindex [dict get $places $label] 2]
  set low 0.0
  set shares [dict create]
  foreach cell [dict get $cells $label] {
    lassign $cell left bottom right top area
    if {($bottom + $top) / 2 >= $row_top} continue
    set low [expr {$low + $area}]
    set x [expr {($left + $right) / 2}]
    foreach channel $channels {
      if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
        dict set shares $channel [expr {([dict exists $shares $channel] ? [dict get $shares $channel] : 0) + $area}]
      }
    }
  }
  set text [format "%-24s %5.1f%%" $label [expr {100 * $low / $total}]]
  foreach channel $channels {
    if {[dict exists $shares $channel] && [dict get $shares $channel] >= 0.01 * $total} {
      append text [format ", %.1f-%.1f %.1f%%" {*}$channel [expr {100 * [dict get $shares $channel] / $total}]]
    }
  }
  puts $text
}

# SLVT cells by unit
set slvt_total 0
foreach label [dict keys $cells] {
  if {[dict exists $slvt_counts $label]} {
    incr slvt_total [dict get $slvt_counts $label]
  }
}
puts "\nSLVT cells by unit: count, share of the unit's cells, share of all SLVT cells"
foreach label [lsort [dict keys $places]] {
  set count [expr {[dict exists $slvt_counts $label] ? [dict get $slvt_counts $label] : 0}]
  set unit_cells [llength [dict get $cells $label]]
  puts [format "%-24s %6d %5.1f%% %5.1f%%" $label $count [expr {100.0 * $count / $unit_cells}] \
    [expr {$slvt_total > 0 ? 100.0 * $count / $slvt_total : 0.0}]]
}

# the ring node's interface pins
set pins {}
foreach bterm [$block getBTerms] {
  if {![string match ring_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[llength $pins] == 0} {
  stop "$layout has no ring pins"
}
set xs [lmap pin $pins {lindex $pin 0}]
set ys [lmap pin $pins {lindex $pin 1}]
set pin_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $pins]}]
set pin_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $pins]}]
puts [format "ring pins: %d, x %.1f to %.1f, y %.1f to %.1f, centre %.1f %.1f" [llength $pins] \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $pin_x $pin_y]
if {[dict exists $places u_ring]} {
  lassign [dict get $places u_ring] - - - - - - ring_x ring_y
  puts [format "ring node centre to its pins: dx %.1f, dy %.1f, %.1f um" \
    [expr {$pin_x - $ring_x}] [expr {$pin_y - $ring_y}] [expr {hypot($pin_x - $ring_x, $pin_y - $ring_y)}]]
}

# record: the level's rows replace any earlier ones
if {[info exists ::env(PLACES_WRITE)] && $::env(PLACES_WRITE) ne ""} {
  set level $::env(PLACES_LEVEL)
  set file $::env(PLACES_WRITE)
  set kept {}
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [string trimright [read $stream] "\n"] "\n"] {
      if {[string match "#*" $line] || [string match "level,*" $line]} continue
      if {[lindex [split $line ,] 0] ne $level} {
        lappend kept $line
      }
    }
    close $stream
  }
  foreach label [lsort [dict keys $places]] {
    if {$label eq "(none)"} continue
    lassign [dict get $places $label] count count_named total box core share x y
    lappend kept [join [list $level $label $count [format %.1f $total] {*}[lmap value [concat $box $core] {format %.1f $value}] [format %.1f $x] [format %.1f $y]] ,]
  }
  set stream [open $file w]
  puts $stream "# written by scripts/unit_places.tcl from each level's released routed layout"
  puts $stream "level,unit,cells,area_um2,x_min,y_min,x_max,y_max,core_x_min,core_y_min,core_x_max,core_y_max,centre_x,centre_y"
  puts $stream [join [lsort $kept] "\n"]
  close $stream
  puts "unit_places: wrote [dict size [dict remove $places (none)]] units of $level to $file"
}

# check: every unit's centre within the tolerance of the level's recorded one
if {[info exists ::env(PLACES_CHECK)] && $::env(PLACES_CHECK) ne ""} {
  set level $::env(PLACES_LEVEL)
  set tolerance $::env(PLACES_TOLERANCE_UM)
  if {[catch {open $::env(PLACES_CHECK)} stream]} {
    stop "no record $::env(PLACES_CHECK)"
  }
  set recorded [dict create]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line ,]
    if {[lindex $fields 0] eq $level} {
      if {[llength $fields] != 14} {
        stop "unparsed line in $::env(PLACES_CHECK): $line"
      }
      dict set recorded [lindex $fields 1] [lrange $fields 12 13]
    }
  }
  close $stream
  if {[dict size $recorded] == 0} {
    stop "$::env(PLACES_CHECK) has no places of $level"
  }
  set failures 0
  foreach label [lsort -unique [concat [dict keys $recorded] [dict keys [dict remove $places (none)]]]] {
    if {![dict exists $recorded $label]} {
      puts "FAIL $label: not in the record of $level"
      incr failures
      continue
    }
    if {![dict exists $places $label]} {
      puts "FAIL $label: no cells in $layout"
      incr failures
      continue
    }
    lassign [dict get $recorded $label] want_x want_y
    lassign [dict get $places $label] - - - - - - x y
    set distance [expr {hypot($x - $want_x, $y - $want_y)}]
    set text [format "centre %.1f %.1f, %.1f um from %.1f %.1f" $x $y $distance $want_x $want_y]
    if {$distance <= $tolerance} {
      puts "PASS $label: $text"
    } else {
      puts "FAIL $label: $text, beyond $tolerance um"
      incr failures
    }
  }
  if {$failures > 0} {
    puts "unit_places: FAIL $failures of [dict size $recorded] units away from the places of $level"
    exit 1
  }
  puts "unit_places: PASS [dict size $recorded] units within $tolerance um of the places of $level"
}
