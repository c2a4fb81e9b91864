set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr round(0.054 * $units)]
set channel [expr round($::env(MEMORY_CHANNEL) * $units)]
set back_gap [expr round(2.16 * $units)]

# the memories are told apart by master and by the unit that holds them
set reference {}
set original {}
set vector {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if { [string match *original* [$inst getName]] } {
        lappend original $inst
      } else {
        lappend reference $inst
      }
    }
    fakeram_256x64 {
      lappend vector $inst
    }
  }
}
proc by_name { a b } {
  return [string compare [$a getName] [$b getName]]
}
set reference [lsort -command by_name $reference]
set original [lsort -command by_name $original]
set vector [lsort -command by_name $vector]
if { [llength $reference] != 4 || [llength $original] != 2 || [llength $vector] != 2 } {
  error "memories not found: [llength $reference] reference, [llength $original] original, [llength $vector] vector"
}

proc snap { value origin step } {
  return [expr $origin + round(double($value - $origin) / $step) * $step]
}

# the left memory of a pair is mirrored, so that its pins face east
proc place_memory { inst x y orient } {
  # firm is the database status that def writes as fixed
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "memory [$inst getName] at [expr $x / 1000.0] [expr $y / 1000.0] $orient"
}

set x0 [$core xMin]
set y0 [$core yMin]
set memory_width [[[lindex $reference 0] getMaster] getWidth]

# reference windows a and b at the west end, each pair facing across its pin channel
set x $x0
foreach {left right} $reference {
  place_memory $left $x $y0 MY
  place_memory $right [expr $x + $memory_width + $channel] $y0 R0
  set x [expr $x + 2 * $memory_width + $channel + $back_gap]
}

# The original pair mirrors the reference pairs about the middle, which centres
# the gap before it, unless that leaves less than MEMORY_GAP: the width that the
# clock, reset, ring and scan pins need where they stand in this gap, or two row
# halos where they stand beside the vector memories.
set gap_west [expr $x - $back_gap]
set middle [expr ([$core xMin] + [$core xMax]) / 2]
set pin_gap [expr round($::env(MEMORY_GAP) * $units)]
set x [snap [expr max(2 * $middle - $gap_west, $gap_west + $pin_gap)] $x0 $site_width]
place_memory [lindex $original 0] $x $y0 MY
place_memory [lindex $original 1] [expr $x + $memory_width + $channel] $y0 R0

# Vector memories are stacked at the east edge, one gap apart. Abutted, the pin of the
# upper memory next to the shared edge could only be reached within the spacing of the
# lower memory's obstruction.
set x [snap [expr [$core xMax] - $memory_width] $x0 $site_width]
if { $x > [$core xMax] - $memory_width } {
  set x [expr $x - $site_width]
}
set y $y0
foreach inst $vector {
  place_memory $inst $x $y R0
  set y [expr $y + [[$inst getMaster] getHeight] + $back_gap]
}
