# no core input port may reach a clock-gate enable: a gate's clock pin sits
# early in the tree, so at 666.6 ps an enable has no time for a port's logic
proc stop {text} {
  puts "check_gate_enables: FAIL $text"
  exit 1
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {[catch {read_def $::env(GATE_DEF)} message]} {
  stop "the DEF cannot be read: $message"
}
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]] {
    read_liberty $library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
read_sdc $::env(GATE_SDC)

# handshake and fill inputs of the core clock
set ports [get_ports {cand_valid cand_data[*] ref_fill_valid ref_fill_data[*] org_fill_valid org_fill_data[*] result_ready vector_ready}]
set enables {}
foreach gate [get_cells * -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend enables $pin
    }
  }
}
if {[llength $ports] < 300 || [llength $enables] == 0} {
  stop "found [llength $ports] input ports and [llength $enables] clock-gate enables"
}

set paths [find_timing_paths -from $ports -to $enables -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set count 0
foreach path $paths {
  incr count
  if {$count <= 10} {
    puts [format "check_gate_enables: %s -> %s, slack %.1f ps" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
if {$count > 0} {
  stop "$count of [llength $enables] clock-gate enables are reached from [llength $ports] core input ports"
}
puts "check_gate_enables: PASS none of [llength $enables] clock-gate enables is reached from [llength $ports] core input ports"
