set source_sdc $::env(DELIVERED_SDC_SOURCE)
set target_sdc $::env(DELIVERED_SDC_FILE)

# One session reads one corner and writes that corner's file, since with two
# corners loaded the fast corner's clock arrivals read 4 ps off those of a
# session of its own, and sign-off times each corner in a session of its own.
set corner $::env(DELIVERED_SDC_CORNER)
foreach library $::env(DELIVERED_SDC_LIBERTY) {
  read_liberty $library
}
# the layout as sign-off's timer reads it
foreach lef $::env(DELIVERED_SDC_LEFS) {
  read_lef $lef
}
read_def $::env(DELIVERED_SDC_DEF)

# The timer passes no rising edge through a clock gate whose test enable is held
# at 1, so in scan shift the gated registers would drop out of the mean arrival.
# The test enables are held at 0 instead, which leaves the functional mode as it is.
set test_enables {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend test_enables $pin
    }
  }
}
set_case_analysis 0 $test_enables

# split the project's file into commands, each with the comment lines above it
set stream [open $source_sdc r]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set items {}
set comments {}
set command ""
foreach line $lines {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      lappend items [list text [concat $comments [list ""]]]
      set comments {}
      continue
    }
    if {[string match "#*" [string trimleft $line]]} {
      lappend comments $line
      continue
    }
    set command $line
  } else {
    append command \n $line
  }
  if {![info complete $command\n]} continue

  # the reference words, such as 'set core [at_mean_arrival clk]'
  if {[regexp {^set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+?)\s*\]\s*$} $command -> name clock]} {
    set reference($name) $clock
    if {![info exists first_reference]} {
      set first_reference [llength $items]
      lappend items [list text $comments]
      lappend items [list references]
    }
    set comments {}
  } elseif {[regexp {^source\s} $command]} {
    set helper_file [lindex $command end]
    set comments {}
  } elseif {[regexp {^if\s+\{[^\n]*clock_tree_built[^\n]*\}\s*\{\s*\n(.*)\n\s*\}\s*$} $command -> body]} {
    set body_lines [lmap row [split $body \n] { string trim $row }]
    lappend items [list text [concat [list "# clocks of the built tree"] $body_lines]]
    set comments {}
  } elseif {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $command -> verb name rest]} {
    if {![info exists reference($name)]} {
      error "$source_sdc: \$$name is no reference of at_mean_arrival: $command"
    }
    set sides [regexp -all -- {-(max|min)\s+(-?[0-9.]+)(\s|$)} $rest]
    if {$sides != 1 || ![regexp -- {-(max|min)\s+(-?[0-9.]+)(\s|$)} $rest -> side budget]} {
      error "$source_sdc: a budget needs exactly one -max or -min with a plain number: $command"
    }
    lappend items [list text $comments]
    lappend items [list budget $verb $reference($name) $side $budget $rest]
    set comments {}
  } else {
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}} $command]} {
      error "$source_sdc: no rule to write this command in plain numbers: $command"
    }
    lappend items [list text [concat $comments [split $command \n]]]
    set comments {}
  }
  set command ""
}
if {$command ne ""} {
  error "$source_sdc: the file ends inside a command"
}
lappend items [list text $comments]
if {![array exists reference]} {
  error "$source_sdc: no port budget counts from at_mean_arrival"
}

# every constraint but the budgets, read into the session
set frame_sdc $target_sdc.frame
set stream [open $frame_sdc w]
foreach item $items {
  if {[lindex $item 0] eq "text"} {
    foreach row [lindex $item 1] {
      if {![string match "#*" [string trimleft $row]]} { puts $stream $row }
    }
  }
}
close $stream
read_sdc $frame_sdc
file delete $frame_sdc
read_spef $::env(DELIVERED_SDC_SPEF)

# The budgets count from the register that the project's constraints pick, so
# the same procedure picks it here, on the same parasitics.
if {![info exists helper_file]} {
  error "$source_sdc: sources no file that picks the reference register"
}
source $helper_file

proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "no reference register for $clock: the clock has no built tree"
  }
  set pin [sta::get_full_name [lindex $words [expr {$index + 1}]]]
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set report [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
    error "no rising arrival of $clock at $pin: $report"
  }
  return [list $pin $early $late]
}

set clocks [lsort -unique [lmap {name clock} [array get reference] { set clock }]]
set notes {}
foreach clock $clocks {
  lassign [reference_arrival $clock] pin early($clock) late($clock)
  lappend notes [format "# %s: %.3f ps early, %.3f ps late (%s)" $clock $early($clock) $late($clock) $pin]
  puts [format "delivered_sdc: %s %s early %.3f late %.3f at %s" $corner $clock $early($clock) $late($clock) $pin]
}

# A budget counts from the clock arrival at the register nearest the mean.
# The timer takes that arrival late for -max and early for -min, so inputs add
# the late or early arrival at this corner, and outputs take it off.
set rows [list "# generated by flow/scripts/delivered_sdc.tcl from $source_sdc and the final layout, for the $corner corner" ""]
foreach item $items {
  switch [lindex $item 0] {
    text {
      foreach row [lindex $item 1] {
        if {$row ne "" || [lindex $rows end] ne ""} { lappend rows $row }
      }
    }
    references {
      lappend rows \
        "# Port budgets count from the clock arrival at the register nearest the" \
        "# mean arrival of the clock at $corner. Each delay below is the budget plus" \
        "# that arrival on an input and less it on an output, late for -max and" \
        "# early for -min. The arrivals hold at $corner only, and only with the" \
        "# driving cell above on each clock port, whose delay they include." {*}$notes
    }
    budget {
      lassign $item kind verb clock side budget rest
      set arrival [expr {$side eq "max" ? $late($clock) : $early($clock)}]
      set delay [expr {$verb eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      regsub -- "-$side\\s+$budget" $rest [format "-%s %.3f" $side $delay] rest
      lappend rows "$verb -clock $clock $rest"
    }
  }
}
while {[lindex $rows end] eq ""} {
  set rows [lrange $rows 0 end-1]
}
set stream [open $target_sdc w]
puts $stream [join $rows \n]
close $stream
puts "delivered_sdc: wrote $target_sdc"
