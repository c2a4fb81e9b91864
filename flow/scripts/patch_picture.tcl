foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply wiring and the m7 blockages left out, as in the layout picture
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# only the rewired nets keep their wiring, and the area holds the spares and
# every cell on a net that the patch makes
set shown [dict create]
foreach name $::env(PICTURE_NETS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "patch picture: no net $name"
  }
  dict set shown $net 1
}
foreach net [$block getNets] {
  if { ![dict exists $shown $net] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set boxes {}
foreach name $::env(PICTURE_CELLS) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "patch picture: no cell $name"
  }
  lappend boxes [$inst getBBox]
}
foreach net [dict keys $shown] {
  if { [string match $::env(PICTURE_NEW_NETS) [$net getName]] } {
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
}
set units [$block getDbUnitsPerMicron]
set margin [expr 4.0 * $units]
set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [list [expr ($x_low - $margin) / $units] [expr ($y_low - $margin) / $units] \
  [expr ($x_high + $margin) / $units] [expr ($y_high + $margin) / $units]]
puts "patch picture: area $area um"
# cells as outlines, the spares and the patch's wiring highlighted
foreach name $::env(PICTURE_CELLS) {
  select -type Inst -name $name -highlight 0
}
foreach net [dict keys $shown] {
  select -type Net -name [$net getName] -highlight 1
}
save_image -display_option {Layers/M1 false} -display_option {Layers/V1 false} -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
