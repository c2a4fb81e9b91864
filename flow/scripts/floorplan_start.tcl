# the floorplan step repairs timing before any other step bars these cells
set_dont_use $::env(DONT_USE_CELLS)

# clock gates in LVT
# The wrapper names the RVT gate, which the kit models for simulation. The LVT gate has
# the same footprint and pins, and leaves about 29 ps more of the gating check at SS.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
    incr gates
  }
}
puts "clock gates in LVT: $gates"
