foreach library $::env(COMPARE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(COMPARE_NETLIST)
link_design ame
read_spef $::env(COMPARE_SPEF)

# The constraints are read before the clocks are propagated, so that their port
# budgets carry no reference pin and each port can be given a budget of zero.
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# the chip applies its own uncertainty on top of the model
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc picoseconds { seconds } {
  return [format %.3f [expr { $seconds * 1e12 }]]
}

proc rise_time { clock } {
  return [lindex [[sta::find_clock $clock] waveform] 0]
}

proc cell_of { pin } {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc worst { ends clock role } {
  foreach end $ends {
    if { [$end is_unconstrained] || [$end check_role] ne $role } {
      continue
    }
    if { [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock } {
      continue
    }
    return $end
  }
  return ""
}

# setup and hold at the inputs
foreach { port clock } $::env(COMPARE_INPUTS) {
  set pin [get_ports $port]
  set_input_delay 0 -clock $clock $pin
  if { [rise_time $clock] != 0 } {
    error "$clock does not rise at zero"
  }
  foreach edge { rise fall } {
    set slew [picoseconds [get_property $pin slew_max_$edge]]
    set clock_slew [picoseconds [get_property [get_ports $clock] slew_max_rise]]
    foreach { arc delay } { setup max hold min } {
      set ends [find_timing_paths -${edge}_from $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
      set end [worst $ends $clock $arc]
      if { $end eq "" } {
        puts "figure $port $arc $edge none $clock_slew $slew - -"
        continue
      }
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if { $arc eq "setup" } {
        set figure [expr { $arrival + $margin - $latency }]
      } else {
        set figure [expr { $latency + $margin - $arrival }]
      }
      set point [$end pin]
      puts "figure $port $arc $edge [picoseconds $figure] $clock_slew $slew [get_full_name $point] [cell_of $point]"
    }
  }
}

# clock to output
# The chip derates the macro's arcs as cells, so the model holds them without
# the block's own derates, and they are measured here the same way.
unset_timing_derate
foreach { port clock } $::env(COMPARE_OUTPUTS) {
  set pin [get_ports $port]
  set load [format %.3f [expr { ([sta::port_ext_pin_cap $pin max] + [sta::port_ext_wire_cap $pin max]) * 1e15 }]]
  set clock_slew [picoseconds [get_property [get_ports $clock] slew_max_rise]]
  foreach edge { rise fall } {
    foreach { arc delay role } { max max "output setup" min min "output hold" } {
      set ends [find_timing_paths -${edge}_to $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 10 -sort_by_slack]
      set figure ""
      foreach end $ends {
        if { [$end is_unconstrained] || [$end check_role] ne $role } {
          continue
        }
        set path [$end path]
        if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> source source_edge] } {
          error "cannot read the path tag '[$path tag]' at $port"
        }
        if { $source ne $clock || $source_edge ne "^" } {
          continue
        }
        set figure [expr { [$end data_arrival_time] - [rise_time $clock] }]
        set point [[$path start_path] pin]
        break
      }
      if { $figure eq "" } {
        puts "figure $port $arc $edge none $clock_slew $load - -"
        continue
      }
      puts "figure $port $arc $edge [picoseconds $figure] $clock_slew $load [get_full_name $point] [cell_of $point]"
    }
  }
}
puts "compare_liberty: session done"
