proc stop {text} {
  puts "FAIL clock-figures: $text"
  puts "clock_figures: FAIL"
  exit 1
}

foreach path [list $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF) $::env(LAYOUT_SDC)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# views at the slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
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

# timing with the tree built and the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {[catch {read_spef $::env(LAYOUT_SPEF)} message]} {
  stop "the SPEF cannot be read: $message"
}

# arrivals at the flip-flops
# Memories are left out. Their clock pins hang on the same tree but are not
# registers of the logic.
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      stop "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    stop "no flip-flop on $clock"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "PASS clock-figures: %s at %d flip-flops, insertion %.1f to %.1f ps (mean %.1f), spread %.1f ps" $clock [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
}
report_clock_skew -setup
puts "clock_figures: PASS"
