read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# edits of the recipe
set left_nets [dict create]
set joined_pins [dict create]
set new_nets {}
set spares {}

proc find_instance { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_pin { name pin } {
  set iterm [[find_instance $name] findITerm $pin]
  if { $iterm == "NULL" } {
    error "metal eco: $name has no pin $pin"
  }
  return $iterm
}

proc pin_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  return [$net getName]
}

proc expect_cell { name master } {
  set found [[[find_instance $name] getMaster] getName]
  if { $found != $master } {
    error "metal eco: $name is a $found, not a $master"
  }
}

proc expect_pin { name pin net } {
  set found [pin_net [find_pin $name $pin]]
  if { $found != $net } {
    error "metal eco: $name/$pin is on '$found', not on '$net'"
  }
}

# a spare is fixed, its inputs are on its cluster's tie net and its output is open
proc expect_spare { name master tie_net } {
  expect_cell $name $master
  set inst [find_instance $name]
  if { ![$inst isFixed] } {
    error "metal eco: spare $name is not fixed"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [pin_net $iterm] != $tie_net } {
      error "metal eco: spare $name has [[$iterm getMTerm] getName] on '[pin_net $iterm]', not on $tie_net"
    }
    if { [$iterm isOutputSignal] && [pin_net $iterm] != "" } {
      error "metal eco: spare $name drives [pin_net $iterm]"
    }
  }
  lappend ::spares $name
}

proc connect { name pin net_name } {
  set iterm [find_pin $name $pin]
  set old [pin_net $iterm]
  if { $old == $net_name } {
    error "metal eco: $name/$pin is already on $net_name"
  }
  set net [$::block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    lappend ::new_nets $net_name
  } elseif { [$net isSpecial] } {
    error "metal eco: $net_name is a supply or special net"
  }
  if { $old != "" } {
    $iterm disconnect
    dict set ::left_nets $old 1
  }
  $iterm connect $net
  dict lappend ::joined_pins $net_name $iterm
  puts "metal eco: $name/$pin from '$old' to $net_name"
}

source $::env(ECO_RECIPE)
puts "metal eco: spares used [join $spares]"

# wiring of a net as shapes {layer box via}, where the layer of a via is its cut
proc wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shape_iterator begin $wire
  while { [$shape_iterator next $shape] } {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lappend shapes [list [[$via getBottomLayer] getUpperLayer] $box $via [$shape getViaXY]]
    } else {
      lappend shapes [list [$shape getTechLayer] $box {} {}]
    }
  }
  return $shapes
}

set lower_layers {}
foreach name {M1 V1 M2 V2 M3 V3 M4} {
  lappend lower_layers [$tech findLayer $name]
}

proc upper_count { shapes } {
  set count 0
  foreach shape $shapes {
    if { [lsearch $::lower_layers [lindex $shape 0]] < 0 } {
      incr count
    }
  }
  return $count
}

# The router takes only these nets: a new net, and a net that loses a pin, whose
# wiring is then routed anew and must lie on M1 to M4. A net that only gains pins
# keeps its wiring exactly, and its new pins go to a branch net of their own. The
# branch lands on the net's wiring on M2 to M4 within a quarter micron of the point
# nearest to the new pins (a wire, or the foot of a stack of vias), which is drawn
# as a pin of the branch and left out of the held shapes.
set routed_nets {}
set branches {}
set landings [dict create]
set changed_nets [lsort -unique [concat [dict keys $left_nets] [dict keys $joined_pins]]]
set wire_layers {}
foreach name {M2 M3 M4} {
  lappend wire_layers [$tech findLayer $name]
}
set landing_layers {}
foreach name {M2 V2 M3 V3 M4} {
  lappend landing_layers [$tech findLayer $name]
}
set reach [expr [$block getDbUnitsPerMicron] / 4]

proc overlaps { a b } {
  return [expr [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]]
}

# a wire's box split by a window along its length: the part inside, then those outside
proc split_wire { box window } {
  lassign $box x_low y_low x_high y_high
  lassign $window window_x_low window_y_low window_x_high window_y_high
  if { $x_high - $x_low >= $y_high - $y_low } {
    set inside [list [expr max($x_low, $window_x_low)] $y_low [expr min($x_high, $window_x_high)] $y_high]
    set outside {}
    if { $x_low < $window_x_low } {
      lappend outside [list $x_low $y_low $window_x_low $y_high]
    }
    if { $x_high > $window_x_high } {
      lappend outside [list $window_x_high $y_low $x_high $y_high]
    }
  } else {
    set inside [list $x_low [expr max($y_low, $window_y_low)] $x_high [expr min($y_high, $window_y_high)]]
    set outside {}
    if { $y_low < $window_y_low } {
      lappend outside [list $x_low $y_low $x_high $window_y_low]
    }
    if { $y_high > $window_y_high } {
      lappend outside [list $x_low $window_y_high $x_high $y_high]
    }
  }
  return [list $inside $outside]
}

foreach name $changed_nets {
  set net [$block findNet $name]
  set shapes [wire_shapes $net]
  if { [dict exists $left_nets $name] } {
    if { [upper_count $shapes] > 0 } {
      error "metal eco: $name loses a pin, and [upper_count $shapes] of its shapes lie above M4"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend routed_nets $name
    puts "metal eco: $name routed anew"
    continue
  }
  if { [lsearch $new_nets $name] >= 0 } {
    lappend routed_nets $name
    puts "metal eco: $name new"
    continue
  }

  # the wire point nearest to the centre of the new pins
  set sum_x 0
  set sum_y 0
  set pins [dict get $joined_pins $name]
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr ([$box xMin] + [$box xMax]) / 2]
    incr sum_y [expr ([$box yMin] + [$box yMax]) / 2]
  }
  set x [expr $sum_x / [llength $pins]]
  set y [expr $sum_y / [llength $pins]]
  set nearest {}
  foreach shape $shapes {
    lassign $shape layer box via
    if { $via != "" || [lsearch $wire_layers $layer] < 0 } {
      continue
    }
    lassign $box x_low y_low x_high y_high
    set point_x [expr min(max($x, $x_low), $x_high)]
    set point_y [expr min(max($y, $y_low), $y_high)]
    set distance [expr abs($point_x - $x) + abs($point_y - $y)]
    if { $nearest == {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $point_x $point_y]
    }
  }
  if { $nearest == {} } {
    error "metal eco: $name has no wire on M2 to M4 for a branch"
  }
  lassign $nearest distance point_x point_y
  set window [list [expr $point_x - $reach] [expr $point_y - $reach] [expr $point_x + $reach] [expr $point_y + $reach]]

  # the landing: wires on M2 to M4 and vias between them in the window
  set boxes {}
  foreach shape $shapes {
    lassign $shape layer box via origin
    if { [lsearch $landing_layers $layer] < 0 } {
      continue
    }
    if { $via == "" && [overlaps $box $window] } {
      lappend boxes [list $layer [lindex [split_wire $box $window] 0]]
    } elseif { $via != "" && [overlaps [concat $origin $origin] $window] } {
      lassign $origin via_x via_y
      foreach via_box [$via getBoxes] {
        lappend boxes [list [$via_box getTechLayer] [list [expr $via_x + [$via_box xMin]] [expr $via_y + [$via_box yMin]] \
          [expr $via_x + [$via_box xMax]] [expr $via_y + [$via_box yMax]]]]
      }
    }
  }

  set branch [odb::dbNet_create $block eco_branch_[llength $branches]]
  $branch setSigType SIGNAL
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach landing_box $boxes {
    odb::dbBox_create $bpin [lindex $landing_box 0] {*}[lindex $landing_box 1]
  }
  $bpin setPlacementStatus FIRM
  dict set landings $name $window
  lappend branches [list $name [$branch getName]]
  lappend routed_nets [$branch getName]
  puts [format "metal eco: %s gains %d pins by %s, landing on %d shapes at %.3f %.3f, %.3f um away; %d shapes above M4 kept" \
    $name [llength $pins] [$branch getName] [llength $boxes] [expr double($point_x) / [$block getDbUnitsPerMicron]] \
    [expr double($point_y) / [$block getDbUnitsPerMicron]] [expr double($distance) / [$block getDbUnitsPerMicron]] [upper_count $shapes]]
}

# Every other net is held: its wiring becomes special wiring, which the routers
# take as fixed. The router would otherwise move neighbours and clock trunks.
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || [lsearch -exact $routed_nets [$net getName]] >= 0 } {
    continue
  }
  set window {}
  if { [dict exists $landings [$net getName]] } {
    set window [dict get $landings [$net getName]]
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    lassign $shape layer box via origin
    if { $window != {} && [lsearch $landing_layers $layer] >= 0 } {
      if { $via == "" && [overlaps $box $window] } {
        foreach piece [lindex [split_wire $box $window] 1] {
          odb::dbSBox_create $special $layer {*}$piece NONE
        }
        continue
      }
      if { $via != "" && [overlaps [concat $origin $origin] $window] } {
        continue
      }
    }
    if { $via != "" } {
      odb::dbSBox_create $special $via {*}$origin NONE
    } else {
      odb::dbSBox_create $special $layer {*}$box NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held, [llength $routed_nets] routed"

# the routed nets on M2 to M4
set_routing_layers -signal M2-M4
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO_DRC)
write_def $::env(ECO_ROUTED_DEF)

# Where a held net meets its own branch, or where its landing was cut out of it,
# the router sees two nets, so it leaves markers there that the patched layout,
# checked afterwards, does not have.
set split_nets {}
foreach branch $branches {
  lappend split_nets {*}$branch
}
set file [open $::env(ECO_DRC)]
set split 0
set others 0
foreach line [split [read $file] \n] {
  if { ![regexp {^\s*srcs:} $line] } {
    continue
  }
  set own 1
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if { [lsearch -exact $split_nets $name] < 0 } {
      set own 0
    }
  }
  if { $own } {
    incr split
  } else {
    incr others
  }
}
close $file
puts "metal eco: the router left $split markers between nets and their branches or landings, and $others others"

# for the splice: each routed net, and each branch with the net it joins
set file [open $::env(ECO_NETS) w]
foreach name $routed_nets {
  if { ![string match eco_branch_* $name] } {
    puts $file $name
  }
}
foreach branch $branches {
  puts $file [join $branch]
}
close $file
