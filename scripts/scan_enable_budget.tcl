# scan_en with its case analysis lifted, timed from the reference register's clock
# as every port budget is; prints the slack with scan_en at 0 ps
proc stop {text} {
  puts "scan_enable_budget: FAIL $text"
  exit 1
}

foreach path [list $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF) $::env(LAYOUT_SDC)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
set corner $::env(BUDGET_CORNER)
set side [dict get {SS max FF min} $corner]

# views at the corner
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
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_${corner}_nldm_*.lib*]] {
    read_liberty $library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {[catch {read_spef $::env(LAYOUT_SPEF)} message]} {
  stop "the SPEF cannot be read: $message"
}

# the functional mode with scan_en free
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set period [get_property [get_clocks clk] period]

# Each domain's endpoints are timed from its own reference register, and a port
# with such a delay cannot be given another, so a session times one clock.
foreach clock [list $::env(BUDGET_CLOCK)] {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max 0 $scan_enable
  set_input_delay {*}$reference -min 0 $scan_enable

  set ends [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set count 0
  set kinds [dict create]
  foreach end $ends {
    if {[get_name [get_property $end endpoint_clock]] ne $clock} {
      continue
    }
    set pin [get_property $end endpoint]
    set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    regsub {_ASAP7_75t_\w+/} $kind / kind
    dict incr kinds $kind
    incr count
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
  }
  if {$count == 0} {
    stop "no timed path runs from scan_en to a register of $clock"
  }
  puts [format "scan_enable_budget: %s %s %s %d endpoints (%s)" $corner $side $clock $count \
    [join [lmap {kind number} $kinds { format "%d %s" $number $kind }] ", "]]
  puts [format "scan_enable_budget: %s %s %s worst slack %.1f ps at %s, period %.1f ps, reference register pin %s" $corner $side $clock \
    $worst [get_full_name [get_property $worst_end endpoint]] [get_property [get_clocks $clock] period] \
    [get_full_name [lindex $reference end]]]
  report_checks -from $scan_enable -to [get_property $worst_end endpoint] -path_delay $side -format full_clock_expanded -digits 1

}
puts "scan_enable_budget: done"
