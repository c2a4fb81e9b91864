# every third m7 track stays free for nets of the level above
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set die [$block getDieArea]
lassign [$grid getGridPatternX 0] origin count pitch
set half_width [expr [$m7 getWidth] / 2]
set reserved 0

foreach x [$grid getGridX] {
  if { (($x - $origin) / $pitch) % 3 != 0 } {
    continue
  }
  odb::dbObstruction_create $block $m7 [expr $x - $half_width] [$die yMin] [expr $x + $half_width] [$die yMax]
  incr reserved
}
puts "M7 reservation: $reserved of [llength [$grid getGridX]] tracks blocked"
