# scan flops of the same size and flavour, with their scan pins open until the stitch
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]

  # the masters differ in their pins, so the flop is rebuilt rather than swapped
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set remaining [llength [get_cells -quiet -filter "is_sequential == true && ref_name =~ DFF*"]]
puts "scan swap: $swapped flops replaced, $remaining plain flops left"
if { $remaining > 0 } {
  error "flops without a scan twin remain"
}

# exceptions that named the replaced flops went with them, so the constraints are read again
# (the flow's copy of the project's file, as synthesis left it)
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
