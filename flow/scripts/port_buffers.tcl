# Every input that switches needs a buffer at its port, and nothing else on the
# port's net. The port buffering of placement left an input without one where it
# reaches a single register (rst_n), and repair can hang loads beside a port
# buffer, so such inputs get a buffer here. The new names carry no brackets,
# which the parasitics of the final netlist would escape differently.
proc unbuffered_input_ports { } {
  set clock_ports {}
  foreach clock [get_clocks *] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] != "INPUT" || $net == "NULL" || [lsearch -exact $clock_ports [$port getName]] >= 0 } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 0 } {
      continue
    }
    set buffered [expr [llength $loads] == 1]
    foreach iterm $loads {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set buffered 0
      }
    }
    if { !$buffered } {
      lappend found $port
    }
  }
  return $found
}

proc buffer_input_ports { stage } {
  foreach port [unbuffered_input_ports] {
    set name [string map {[ _ ] {}} [$port getName]]
    set net [$port getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name ${name}_${stage} -net_name ${name}_${stage}
    puts "input buffer added at [$port getName]"
  }
}
