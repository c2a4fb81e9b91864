read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# the router's checker on the whole patched layout
detailed_route -check_only -output_drc $::env(ECO_DRC)
set file [open $::env(ECO_DRC)]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "metal eco check: $markers markers in the patched layout"

# netlist without fill, decap and taps, as the flow writes it
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
write_db $::env(ECO_ODB)

if { $markers > 0 } {
  error "metal eco check: the patched layout has $markers markers, listed in $::env(ECO_DRC)"
}
