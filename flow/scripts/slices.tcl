# bit slices of the interpolation columns
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns $::env(SLICE_COLUMNS)

proc register_bit { name } {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
    return [list $base $bit]
  }
  return [list $name 0]
}

# band area: above the memory row, from the west edge to the east side of the 256x128 memories
set memory_top [$core yMin]
set memory_east [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [[$inst getMaster] getName] == "fakeram_256x128" } {
    set box [$inst getBBox]
    set memory_top [expr max($memory_top, [$box yMax])]
    set memory_east [expr max($memory_east, [$box xMax])]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the lowest fifth above the memories stays for the fetch and select logic
set rows_per_band [expr int(0.8 * ([$core yMax] - $memory_top) / $row_height / $columns)]
set band_top [expr [$core yMax] - ([$core yMax] - [$core yMin]) % $row_height]

# taps and other fixed cells that the stacks must avoid
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] getType] != "BLOCK" } {
    lappend obstacles [$inst getBBox]
  }
}

proc next_stage { stage sources } {
  set next 0
  foreach source $sources {
    if { [dict exists $stage $source] } {
      set next [expr max($next, [dict get $stage $source] + 1)]
    }
  }
  return $next
}

proc first_obstacle_end { x width y_low y_high obstacles } {
  foreach box $obstacles {
    if { [$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y_low } {
      return [$box xMax]
    }
  }
  return -1
}

set slice_file [open $::env(SLICE_FILE) w]
puts $slice_file "column,x_min_um,y_min_um,x_max_um,y_max_um,registers"

for { set column 0 } { $column < $columns } { incr column } {
  # a subblock row has four outputs; with fewer columns the last slice also takes the rest
  set outputs [list $column]
  if { $column == $columns - 1 } {
    for { set output $columns } { $output < 4 } { incr output } {
      lappend outputs $output
    }
  }
  set prefixes {}
  foreach pattern $::env(SLICE_PATTERNS) {
    foreach output $outputs {
      lappend prefixes [format $pattern $output]
    }
  }

  # registers of this column, by name and bit
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if { [string equal -length [string length $prefix] $prefix $name] } {
        lassign [register_bit $name] base bit
        dict lappend groups $base [list $bit $inst]
        break
      }
    }
  }
  if { [dict size $groups] == 0 } {
    error "no slice registers found for column $column ($prefixes)"
  }

  # register arrays move as one, so that a shift chain keeps to one stage
  set array_of [dict create]
  set owner [dict create]
  dict for {base bits} $groups {
    regsub {\[[0-9]+\]$} $base {} array
    dict set array_of $base $array
    foreach entry $bits {
      dict set owner [string map {\\ {}} [[lindex $entry 1] getName]] $array
    }
  }

  # predecessors and readers of each array within the column; coefficients hold
  # still through a pass, so they are no predecessor in the stage count
  set predecessors [dict create]
  set readers [dict create]
  dict for {base bits} $groups {
    set array [dict get $array_of $base]
    set pins {}
    foreach entry $bits {
      lappend pins [get_pins -quiet [get_full_name [get_cells [[lindex $entry 1] getName]]]/D]
    }
    dict lappend predecessors $array
    foreach source_cell [get_fanin -to $pins -startpoints_only -only_cells] {
      set cell [string map {\\ {}} [get_full_name $source_cell]]
      if { [dict exists $owner $cell] && [dict get $owner $cell] != $array } {
        set source [dict get $owner $cell]
        dict lappend readers $source $array
        if { ![string match *.coefficient $source] } {
          dict lappend predecessors $array $source
        }
      }
    }
  }
  set predecessors [dict map {array sources} $predecessors {lsort -unique $sources}]

  # stage: one past the latest predecessor
  set stage [dict create]
  set pending [lsearch -all -inline -not -glob [dict keys $predecessors] *.coefficient]
  while { [llength $pending] > 0 } {
    set waiting {}
    foreach array $pending {
      set ready 1
      foreach source [dict get $predecessors $array] {
        if { ![dict exists $stage $source] } {
          set ready 0
        }
      }
      if { $ready } {
        dict set stage $array [next_stage $stage [dict get $predecessors $array]]
      } else {
        lappend waiting $array
      }
    }
    # registers in a loop: the first one waiting goes by the predecessors that have a stage
    if { [llength $waiting] == [llength $pending] } {
      set array [lindex $waiting 0]
      dict set stage $array [next_stage $stage [dict get $predecessors $array]]
      set waiting [lrange $waiting 1 end]
    }
    set pending $waiting
  }

  # registers loaded from outside the column, then the coefficients, stand one
  # stage before their first reader
  set loaded {}
  dict for {array sources} $predecessors {
    if { [llength $sources] == 0 && ![string match *.coefficient $array] } {
      lappend loaded $array
    }
  }
  foreach array [concat $loaded [lsearch -all -inline -glob [dict keys $predecessors] *.coefficient]] {
    set first {}
    if { [dict exists $readers $array] } {
      foreach reader [dict get $readers $array] {
        if { [dict exists $stage $reader] } {
          lappend first [dict get $stage $reader]
        }
      }
    }
    dict set stage $array [expr { [llength $first] > 0 ? max(0, [tcl::mathfunc::min {*}$first] - 1) : 0 }]
  }
  set stages [expr 1 + [tcl::mathfunc::max {*}[dict values $stage]]]

  # pack each stage into columns of stacks; a short register shares a column with the next one
  set layout {}
  set total_width 0
  for { set s 0 } { $s < $stages } { incr s } {
    set columns_of_stage {}
    set current {}
    set used 0
    set current_width 0
    foreach base [lsort -dictionary [dict keys $groups]] {
      if { [dict get $stage [dict get $array_of $base]] != $s } {
        continue
      }
      set insts [lmap entry [lsort -integer -index 0 [dict get $groups $base]] {lindex $entry 1}]
      while { [llength $insts] > 0 } {
        if { $used > 0 && $used + [llength $insts] > $rows_per_band } {
          lappend columns_of_stage [list $current_width $current]
          set current {}
          set used 0
          set current_width 0
        }
        set part [lrange $insts 0 [expr $rows_per_band - $used - 1]]
        set insts [lrange $insts [llength $part] end]
        lappend current {*}$part
        incr used [llength $part]
        foreach inst $part {
          set current_width [expr max($current_width, [[$inst getMaster] getWidth])]
        }
      }
    }
    if { $used > 0 } {
      lappend columns_of_stage [list $current_width $current]
    }
    foreach column_of_stage $columns_of_stage {
      set total_width [expr $total_width + [lindex $column_of_stage 0] + 2 * $site_width]
    }
    lappend layout $columns_of_stage
  }

  # band of this column, column 0 at the top; each stage's share of the spare width
  # is spread between its stacks, so that logic can stand between them
  set y_high [expr $band_top - $column * $rows_per_band * $row_height]
  set y_low [expr $y_high - $rows_per_band * $row_height]
  set x_west [$core xMin]
  set x_east $memory_east
  set share [expr max(0, ($x_east - $x_west - $total_width) / $stages)]

  set placed 0
  set x $x_west
  set east $x_west
  foreach columns_of_stage $layout {
    set gap [expr $share / max(1, [llength $columns_of_stage])]
    foreach column_of_stage $columns_of_stage {
      lassign $column_of_stage width insts
      set x [expr $x + $gap / 2]
      set x [expr [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width]
      while { [set next [first_obstacle_end $x $width $y_low [expr $y_low + [llength $insts] * $row_height] $obstacles]] >= 0 } {
        set x [expr [$core xMin] + (($next - [$core xMin] + $site_width - 1) / $site_width) * $site_width]
      }
      set y $y_low
      foreach inst $insts {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set y [expr $y + $row_height]
        incr placed
      }
      set east [expr $x + $width]
      set x [expr $east + 2 * $site_width + $gap - $gap / 2]
    }
  }
  if { $east > $x_east } {
    error "slice $column overflows its band"
  }
  puts "slice $column: $placed registers in [dict size $groups] stacks over $stages stages"
  puts $slice_file [format "%d,%.3f,%.3f,%.3f,%.3f,%d" $column [expr double($x_west) / $units] [expr double($y_low) / $units] \
    [expr double($x_east) / $units] [expr double($y_high) / $units] $placed]
}
close $slice_file
