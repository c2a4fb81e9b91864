set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set reference_east [$die xMin]
set original_west [$die xMax]
set vector_top [$die yMin]
set memory_top [$die yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set memory_top [expr max($memory_top, [$box yMax])]
      if { [string match *original* [$inst getName]] } {
        set original_west [expr min($original_west, [$box xMin])]
      } else {
        set reference_east [expr max($reference_east, [$box xMax])]
      }
    }
    fakeram_256x64 {
      set vector_top [expr max($vector_top, [$box yMax])]
    }
  }
}

# the south gap lies between the reference pairs and the original pair
set gap [list $reference_east $original_west]

proc microns { value } {
  return [format %.3f [expr double($value) / [[ord::get_db_block] getDbUnitsPerMicron]]]
}
set margin [expr 2 * $units]
set middle [expr ([$die xMin] + [$die xMax]) / 2]

# candidates north (east half), fills west above the memories, results and vectors
# east above the vector memories, clocks, resets, ring and scan in the south gap
set_io_pin_constraint -pin_names [get_ports {cand_*}] \
  -region top:[microns $middle]-[microns [expr [$die xMax] - $margin]]
set_io_pin_constraint -pin_names [get_ports {ref_fill_* org_fill_*}] \
  -region left:[microns [expr $memory_top + $margin]]-[microns [expr [$die yMax] - $margin]]
set_io_pin_constraint -pin_names [get_ports {result_* vector_*}] \
  -region right:[microns [expr $vector_top + $margin]]-[microns [expr [$die yMax] - $margin]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_* scan_*}] \
  -region bottom:[microns [expr [lindex $gap 0] + $margin]]-[microns [expr [lindex $gap 1] - $margin]]
