# the netlist for the equivalence check: scan outputs off, as in the reference, and no tap cells
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if { [string match scan_out* [$port getName]] } {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
