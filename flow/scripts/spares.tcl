# spare cell clusters, fixed in place after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# mix of one cluster
set mix {}
set cluster_width 0
set file [open $::env(SPARE_CELLS)]
gets $file
while { [gets $file line] >= 0 } {
  lassign [split $line ,] kind master_name count
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spare master $master_name not found"
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend mix [list $kind $index $master]
    set cluster_width [expr $cluster_width + [$master getWidth]]
  }
}
close $file

# two rows, the second starting where the first passes half the width
set rows_of_cluster {{} {}}
set row_widths {0 0}
foreach cell $mix {
  set row [expr { [lindex $row_widths 0] < $cluster_width / 2 ? 0 : 1 }]
  lset rows_of_cluster $row [concat [lindex $rows_of_cluster $row] [list $cell]]
  lset row_widths $row [expr [lindex $row_widths $row] + [[lindex $cell 2] getWidth]]
}
# row segments and the fixed cells and blockages of each row, by the row's lower edge
set ::spare_segments [dict create]
set ::spare_obstacles [dict create]
set orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::spare_obstacles [$box yMin] {}
  dict set orient [$box yMin] [$row getOrient]
}
# memories keep a wider space, which their pin faces need for hold buffers
set macro_spacing [expr round($::env(SPARE_MACRO_SPACING) * $units)]
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend boxes [list [expr [$box xMin] - $macro_spacing] [expr [$box yMin] - $macro_spacing] \
      [expr [$box xMax] + $macro_spacing] [expr [$box yMax] + $macro_spacing]]
  } elseif { [$inst isFixed] || [$inst getPlacementStatus] == "FIRM" } {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $boxes {
  lassign $box x_low y_low x_high y_high
  dict for {y segments} $::spare_segments {
    if { $y_low < $y + $row_height && $y_high > $y } {
      dict lappend ::spare_obstacles $y [list $x_low $x_high]
    }
  }
}
set ::spare_width [expr max([lindex $row_widths 0], [lindex $row_widths 1])]
set ::spare_margin [expr 2 * $site_width]
set ::spare_row_height $row_height

proc spare_row_free { y x_low x_high } {
  if { ![dict exists $::spare_segments $y] } {
    return 0
  }
  set inside 0
  foreach segment [dict get $::spare_segments $y] {
    if { $x_low >= [lindex $segment 0] && $x_high <= [lindex $segment 1] } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  foreach obstacle [dict get $::spare_obstacles $y] {
    if { [lindex $obstacle 0] < $x_high + $::spare_margin && [lindex $obstacle 1] > $x_low - $::spare_margin } {
      return 0
    }
  }
  return 1
}

# nearest free place for a two-row cluster centred on a target, within a search radius
proc spare_place { core site_width target_x target_y radius } {
  set width $::spare_width
  set height $::spare_row_height
  set step [expr 4 * $site_width]
  set candidates {}
  set first_row [expr [$core yMin] + max(0, ($target_y - $radius - [$core yMin]) / $height) * $height]
  for { set y $first_row } { $y <= $target_y + $radius && $y + 2 * $height <= [$core yMax] } { incr y $height } {
    set dy [expr abs($y + $height - $target_y)]
    if { $dy > $radius } {
      continue
    }
    set x_first [expr [$core xMin] + max(0, ($target_x - $radius - $width / 2 - [$core xMin]) / $step) * $step]
    for { set x $x_first } { $x + $width <= [$core xMax] && $x <= $target_x + $radius } { incr x $step } {
      lappend candidates [list [expr $dy + abs($x + $width / 2 - $target_x)] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if { $distance <= $radius && [spare_row_free $y $x [expr $x + $width]] && [spare_row_free [expr $y + $height] $x [expr $x + $width]] } {
      return [list $x $y]
    }
  }
  return {}
}

# targets: a regular grid over the core, then the centre of each control unit as placed
lassign $::env(SPARE_GRID) grid_columns grid_rows
set pitch_x [expr ([$core xMax] - [$core xMin]) / $grid_columns]
set pitch_y [expr ([$core yMax] - [$core yMin]) / $grid_rows]
set radius [expr max($pitch_x, $pitch_y) / 2]
set targets {}
for { set row 0 } { $row < $grid_rows } { incr row } {
  for { set column 0 } { $column < $grid_columns } { incr column } {
    lappend targets [list grid [expr [$core xMin] + $pitch_x * $column + $pitch_x / 2] [expr [$core yMin] + $pitch_y * $row + $pitch_y / 2]]
  }
}
foreach unit $::env(SPARE_UNITS) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $unit.* [$inst getName]] && ![$inst isFixed] } {
      set box [$inst getBBox]
      incr sum_x [expr ([$box xMin] + [$box xMax]) / 2]
      incr sum_y [expr ([$box yMin] + [$box yMax]) / 2]
      incr count
    }
  }
  if { $count == 0 } {
    error "no cells of $unit for its spare cluster"
  }
  lappend targets [list $unit [expr $sum_x / $count] [expr $sum_y / $count]]
}

# each cluster's inputs are held low by its own tie cell; the flop is clocked by clk and stays out of the chains
set clock_net [[$block findBTerm clk] getNet]
set cluster 0
set skipped 0
set placed_clusters {}
foreach target $targets {
  lassign $target source target_x target_y
  set place [spare_place $core $site_width $target_x $target_y $radius]
  if { [llength $place] == 0 } {
    puts "spares: no room within [expr double($radius) / $units] um of $source target ([expr double($target_x) / $units], [expr double($target_y) / $units])"
    incr skipped
    continue
  }
  lassign $place x y
  set crowded 0
  if { $source == "grid" } {
    foreach placed $placed_clusters {
      if { abs([lindex $placed 0] - $x) + abs([lindex $placed 1] - $y) < min($pitch_x, $pitch_y) / 2 } {
        set crowded 1
      }
    }
  }
  if { $crowded } {
    puts "spares: $source target ([expr double($target_x) / $units], [expr double($target_y) / $units]) falls beside another cluster"
    incr skipped
    continue
  }
  lappend placed_clusters [list $x $y]
  dict lappend ::spare_obstacles $y [list $x [expr $x + $::spare_width]]
  dict lappend ::spare_obstacles [expr $y + $row_height] [list $x [expr $x + $::spare_width]]
  set prefix [format "spare_c%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  for { set row 0 } { $row < 2 } { incr row } {
    set row_y [expr $y + $row * $row_height]
    set cell_x $x
    foreach cell [lindex $rows_of_cluster $row] {
      lassign $cell kind index master
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient [dict get $orient $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr $cell_x + [$master getWidth]]
      lappend cells [list $kind $inst]
    }
  }
  foreach cell $cells {
    lassign $cell kind inst
    switch $kind {
      tielo {
        [$inst findITerm L] connect $low
      }
      tiehi {
      }
      default {
        foreach iterm [$inst getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          if { $kind == "flop" && [[$iterm getMTerm] getName] == "CLK" } {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
      }
    }
    if { $kind != "flop" } {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts [format "spares: %s (%s) at %.3f %.3f, %d cells" $prefix $source [expr double($x) / $units] [expr double($y) / $units] [llength $cells]]
  incr cluster
}
global_connect
puts "spares: $cluster clusters of [llength $mix] cells, $skipped targets without room"
