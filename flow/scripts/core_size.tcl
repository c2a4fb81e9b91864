# core size from the synthesized netlist: cells and memories fill the target share of a 3:2 core
foreach lef $::env(SIZE_LEFS) {
  read_lef $lef
}
read_verilog $::env(SIZE_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set logic_cells 0
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr double([$master getWidth]) * [$master getHeight] / ($units * $units)]
  if { [$master getType] == "BLOCK" } {
    set memory_area [expr $memory_area + $area]
    continue
  }
  incr cells
  set cell_area [expr $cell_area + $area]
  if { ![regexp {^(BUF|TIE)} [$master getName]] } {
    incr logic_cells
  }
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SIZE_SITE)]
set site_width [expr double([$site getWidth]) / $units]
set row_height [expr double([$site getHeight]) / $units]
set utilization $::env(SIZE_UTILIZATION)
set core_area [expr ($cell_area + $memory_area) / $utilization]
set height [expr sqrt($core_area / 1.5)]
set width [expr 1.5 * $height]
set width [expr ceil($width / $site_width) * $site_width]
set height [expr ceil($height / $row_height) * $row_height]

puts [format "cells %d, %d without buffers and ties" $cells $logic_cells]
puts [format "cell area %.1f um2, memory area %.1f um2" $cell_area $memory_area]
puts [format "core for %.0f%%: %.3f x %.3f um (%.1f um2, aspect %.3f)" [expr 100 * $utilization] $width $height [expr $width * $height] [expr $width / $height]]
puts [format "CORE_WIDTH = %.3f" $width]
puts [format "CORE_HEIGHT = %.3f" $height]
