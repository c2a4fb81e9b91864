read_db $::env(VIEW_ODB)

# every layer in use closed over the die
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef.bloated

# m7 strips between the reserved tracks
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set die [$block getDieArea]
lassign [$grid getGridPatternX 0] origin count pitch
set width [$m7 getWidth]
set setback [expr {$width / 2 + [$m7 getSpacing $width]}]
set left [$die xMin]
set strips {}
set reserved 0

foreach x [$grid getGridX] {
  if {(($x - $origin) / $pitch) % 3 != 0} {
    continue
  }
  if {$x - $setback > $left} {
    lappend strips [list $left [expr {$x - $setback}]]
  }
  set left [expr {$x + $setback}]
  incr reserved
}
if {[$die xMax] > $left} {
  lappend strips [list $left [$die xMax]]
}
if {$reserved == 0} {
  error "abstract: no reserved M7 track found on the track grid"
}

# m7 cover replaced by the strips
# The technology sets USEMINSPACING OBS OFF, so a router would keep its wires
# from each strip by the wide-metal spacing and lose the reserved tracks.
# DESIGNRULEWIDTH makes it apply the spacing of a minimum-width wire instead.
set dbu [$tech getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set input [open $lef.bloated]
set output [open $lef w]
set in_obs 0
set layer ""
set replaced 0

while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer eq "M7"} {
    puts $output [format "    LAYER M7 DESIGNRULEWIDTH %.*f ;" $digits [expr {double($width) / $dbu}]]
    foreach strip $strips {
      lassign $strip x0 x1
      puts $output [format "     RECT  %.*f %.*f %.*f %.*f ;" \
        $digits [expr {double($x0 - [$die xMin]) / $dbu}] $digits 0.0 \
        $digits [expr {double($x1 - [$die xMin]) / $dbu}] $digits [expr {double([$die dy]) / $dbu}]]
    }
    incr replaced
    continue
  }
  if {$in_obs && $layer eq "M7"} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.bloated
if {$replaced != 1} {
  error "abstract: expected one M7 obstruction layer in the bloated abstract, found $replaced"
}
puts [format "abstract: M7 closed in %d strips around %d reserved tracks, %.*f um clear of each track's centre" \
  [llength $strips] $reserved $digits [expr {double($setback) / $dbu}]]
