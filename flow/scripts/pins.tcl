# pin sides: candidates north (east half), fills west above the memories,
# results and vectors east above the vector memories, clocks, resets, ring and scan in the south gap
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set wide {}
set vector_top [$die yMin]
set memory_top [$die yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend wide [list [$box xMin] [$box xMax]]
      set memory_top [expr max($memory_top, [$box yMax])]
    }
    fakeram_256x64 {
      set vector_top [expr max($vector_top, [$box yMax])]
    }
  }
}

# the south gap is the widest space between neighbouring 256x128 memories
set gap {0 0}
set previous_east {}
foreach span [lsort -integer -index 0 $wide] {
  if { $previous_east != {} && [lindex $span 0] - $previous_east > [lindex $gap 1] - [lindex $gap 0] } {
    set gap [list $previous_east [lindex $span 0]]
  }
  set previous_east [lindex $span 1]
}

proc microns { value } {
  return [format %.3f [expr double($value) / [[ord::get_db_block] getDbUnitsPerMicron]]]
}
set margin [expr 2 * $units]
set middle [expr ([$die xMin] + [$die xMax]) / 2]

set_io_pin_constraint -pin_names [get_ports {cand_*}] \
  -region top:[microns $middle]-[microns [expr [$die xMax] - $margin]]
set_io_pin_constraint -pin_names [get_ports {ref_fill_* org_fill_*}] \
  -region left:[microns [expr $memory_top + $margin]]-[microns [expr [$die yMax] - $margin]]
set_io_pin_constraint -pin_names [get_ports {result_* vector_*}] \
  -region right:[microns [expr $vector_top + $margin]]-[microns [expr [$die yMax] - $margin]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_* scan_*}] \
  -region bottom:[microns [expr [lindex $gap 0] + $margin]]-[microns [expr [lindex $gap 1] - $margin]]
