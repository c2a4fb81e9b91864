foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set failures {}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|does nothing} $line] } {
    lappend failures "constraint: $line"
  }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoints [sta::redirect_string_end]
puts -nonewline $endpoints
if { [regexp {([0-9]+) unconstrained endpoints} $endpoints -> count] } {
  lappend failures "$count unconstrained endpoints"
}

# memories: inside the core, fixed, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "memory $name lies outside the core"
  }
  if { [$inst getPlacementStatus] != "FIRM" } {
    lappend failures "memory $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "memory $name is off the manufacturing grid"
  }
  foreach other $memories {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "memory $name overlaps [$other getName]"
    }
  }
  lappend memories $inst
}
puts "memories checked: [llength $memories]"

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "flow check: [llength $failures] failures"
}
puts "flow check passed"
