# Every level takes the pins of the 1.188 GHz release layout, so that each
# macro of one outline is a drop-in for the others. place_pins then finds
# nothing to move.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {![info exists ::env(PIN_SPANS)] || $::env(PIN_SPANS) eq ""} {
  source $::env(PIN_PLACEMENT)
} else {
  # A smaller outline keeps each edge's pins in the table's order. Their
  # positions are stretched from the table's span on that edge onto the
  # level's span, and then moved onto the layer's tracks, at least as far
  # apart as the table's closest pins.
  set stream [open $::env(PIN_PLACEMENT) r]
  set table [read $stream]
  close $stream
  set rows {}
  foreach line [split $table \n] {
    if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
          $line -> name layer x y width height]} {
      lappend rows [list $name $layer $x $y $width $height]
    } elseif {[string match place_pin* $line]} {
      error "unread line in $::env(PIN_PLACEMENT): $line"
    }
  }

  # edges of the table's outline, from its outermost pins
  set table_east [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set table_north [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set edges [dict create]
  foreach row $rows {
    lassign $row name layer x y
    if {$y == $table_north} {
      dict lappend edges north [list $x {*}$row]
    } elseif {$x == $table_east} {
      dict lappend edges east [list $y {*}$row]
    } elseif {$x < $y && $x < 1.0} {
      dict lappend edges west [list $y {*}$row]
    } elseif {$y < 1.0} {
      dict lappend edges south [list $x {*}$row]
    } else {
      error "$name in $::env(PIN_PLACEMENT) is on no edge"
    }
  }

  set die_east [expr {double([$die xMax]) / $units}]
  set die_north [expr {double([$die yMax]) / $units}]
  set placed 0
  foreach {edge low high} $::env(PIN_SPANS) {
    if {![dict exists $edges $edge]} {
      error "PIN_SPANS names $edge, which holds no pin of the table"
    }
    set pins [lsort -real -index 0 [dict get $edges $edge]]
    set first [lindex $pins 0 0]
    set last [lindex $pins end 0]
    set spacing [expr {$last - $first}]
    foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] {
      set spacing [expr {min($spacing, [lindex $b 0] - [lindex $a 0])}]
    }
    set scale [expr {($high - $low) / ($last - $first)}]

    set layer [lindex $pins 0 2]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {north south}} {
      lassign [$grid getGridPatternX 0] origin count pitch
    } else {
      lassign [$grid getGridPatternY 0] origin count pitch
    }
    set step [expr {int(ceil($spacing * $units / $pitch - 1e-6)) * $pitch}]

    # onto tracks in order, then back from the span's end where the pushed pins overrun it
    set tracks {}
    foreach pin $pins {
      set target [expr {round(($low + ([lindex $pin 0] - $first) * $scale) * $units)}]
      set track [expr {$origin + round(double($target - $origin) / $pitch) * $pitch}]
      if {[llength $tracks] && $track < [lindex $tracks end] + $step} {
        set track [expr {[lindex $tracks end] + $step}]
      }
      lappend tracks $track
    }
    set limit [expr {$origin + int(floor(($high * $units - $origin) / $pitch)) * $pitch}]
    for {set index [expr {[llength $tracks] - 1}]} {$index >= 0} {incr index -1} {
      if {[lindex $tracks $index] <= $limit} break
      lset tracks $index $limit
      set limit [expr {$limit - $step}]
    }
    if {[lindex $tracks 0] < round($low * $units) - $pitch} {
      error "the $edge pins need more than the span $low to $high um"
    }

    foreach pin $pins track $tracks {
      lassign $pin position name layer x y width height
      set along [expr {double($track) / $units}]
      switch $edge {
        north { set location [list $along [expr {$die_north - $height / 2}]] }
        south { set location [list $along [expr {$height / 2}]] }
        west { set location [list [expr {$width / 2}] $along] }
        east { set location [list [expr {$die_east - $width / 2}] $along] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
      incr placed
    }
    puts [format "pins: %d on the %s edge from %.3f to %.3f um" [llength $pins] $edge \
      [expr {double([lindex $tracks 0]) / $units}] [expr {double([lindex $tracks end]) / $units}]]
  }
  if {$placed != [llength $rows]} {
    error "PIN_SPANS places $placed of the [llength $rows] pins of the table"
  }
}

set loose {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "[llength $loose] pins have no place in $::env(PIN_PLACEMENT), such as [lindex $loose 0]"
}
