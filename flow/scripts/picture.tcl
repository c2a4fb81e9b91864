foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the picture shows cells and memories, so the grid and the m7 blockages are left out
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# The viewer leaves out every cell less than a pixel tall, which at 520 pixels
# is every standard cell of the macro. Detailed view draws them at any scale.
save_image -width $::env(PICTURE_WIDTH) -display_option {{Misc/Detailed view} true} $::env(PICTURE_FILE)
