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

# memory clock gates
# Each memory's clock pin loads its gate with 25 fF, forty times a flip-flop's, so
# the gate in front of a memory takes the x4 drive.
set memory_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
      incr memory_gates
    }
  }
}
puts "memory clock gates in x4: $memory_gates"
