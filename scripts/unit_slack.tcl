# worst setup slack at SS by unit, on a placed layout (estimated wires, with
# propagated clocks once the tree is built) or a routed one with its SPEF; a
# unit is the first level of the hierarchy, and the second one inside the
# datapath
proc stop {text} {
  puts "unit_slack: FAIL $text"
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
if {[catch {read_def $::env(UNIT_DEF)} message]} {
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

if {[info exists ::env(UNIT_SPEF)] && $::env(UNIT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(UNIT_SDC)
  read_spef $::env(UNIT_SPEF)
} else {
  # a layout with its clock tree (UNIT_TREE=1) is timed with propagated clocks
  if {[info exists ::env(UNIT_TREE)] && $::env(UNIT_TREE)} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(UNIT_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  if {[lindex $parts 0] eq "u_datapath" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set limit [expr {[info exists ::env(UNIT_NEAR)] ? $::env(UNIT_NEAR) : 20.0}]
set worst [dict create]
set slacks [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set unit "(ports)"
  } else {
    set unit [unit_of $name]
  }
  set slack [get_property $end slack]
  dict lappend slacks $unit $slack
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name [get_full_name [get_property $end startpoint]]]
  }
}
if {[dict size $worst] == 0} {
  puts "unit_slack: no endpoint within $limit ps"
  exit 0
}
puts [format "%-36s %9s %7s  %s" unit worst "<$limit" "worst path"]
foreach unit [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name start
  puts [format "%-36s %9.1f %7d  %s -> %s" $unit $slack [llength [dict get $slacks $unit]] $start $name]
}
puts "unit_slack: done"
