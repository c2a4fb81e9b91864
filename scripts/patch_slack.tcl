# setup slack at SS and hold slack at FF on the endpoints that the metal-only
# revision changes: bit 0 of each ring count and the counts' clock-gate enables
proc stop {text} {
  puts "patch_slack: FAIL $text"
  exit 1
}

set corner $::env(PATCH_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {[catch {read_def $::env(PATCH_DEF)} message]} {
  stop "the DEF cannot be read: $message"
}
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_${corner}_nldm_*.lib*]] {
    read_liberty $library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
read_spef $::env(PATCH_SPEF)

set delay [expr {$corner eq "FF" ? "min" : "max"}]
for {set count 0} {$count < 4} {incr count} {
  foreach pin [list "u_ring.counter\\\[$count\\\].value\\\[0\\\]\$_DFF_P_/D" "u_ring.counter\\\[$count\\\].count_gate.gate/ENA"] {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
      stop "no pin $pin"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay $delay] 0]
    if {$path eq ""} {
      stop "no $delay path to $pin"
    }
    puts [format "patch_slack: %s %s %-44s %8.1f ps from %s" $corner $delay [get_full_name $pins] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
