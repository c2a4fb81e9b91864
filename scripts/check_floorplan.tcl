set failures 0
set passes 0

proc report {verdict check text} {
  global failures passes
  if {$verdict} {
    incr passes
    puts "PASS $check: $text"
  } else {
    incr failures
    puts "FAIL $check: $text"
  }
}

proc stop {text} {
  puts "FAIL check_floorplan: $text"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# flow settings
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set names {STARTING_UTILIZATION PIN_PLACEMENT ASAP7_USE_VT ADDITIONAL_LEFS MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS_CLK SCAN_CHAINS_RING_CLK SLICE_COLUMNS SLICE_PATTERNS SLICE_FILE}
set printer "print:\n"
foreach name $names {
  append printer "\t@echo '$name=\$($name)'\n"
}
if {[catch {exec make -s --no-print-directory -f flow/config.mk -f - PLATFORM_DIR=$platform_dir FLOW_HOME=$::env(FLOW_HOME) print << $printer} text]} {
  stop "flow/config.mk cannot be read: $text"
}
foreach line [split $text "\n"] {
  if {[regexp {^([A-Z0-9_]+)=(.*)$} $line -> name value]} {
    set setting($name) [string trim $value]
  }
}
foreach name $names {
  if {![info exists setting($name)] || $setting($name) eq ""} {
    stop "the flow sets no $name"
  }
}

# inputs
foreach path [list $::env(FLOORPLAN_DEF) $::env(FLOORPLAN_NETLIST) $setting(SLICE_FILE)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $setting(ASAP7_USE_VT) {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $setting(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(FLOORPLAN_DEF)} message]} {
  stop "the DEF cannot be read: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc track_patterns {block} {
  set count 0
  foreach grid [$block getTrackGrids] {
    incr count [expr {[$grid getNumGridPatternsX] + [$grid getNumGridPatternsY]}]
  }
  return $count
}

# sections of the DEF
# Every section must be one that the checks below read or may skip, and the
# counts that the file declares must match what the database holds.
set known {VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS DIEAREA ROW TRACKS GCELLGRID VIAS NONDEFAULTRULES COMPONENTS PINS BLOCKAGES FILLS SPECIALNETS NETS END PROPERTYDEFINITIONS REGIONS GROUPS}
set channel [open $::env(FLOORPLAN_DEF) r]
set section ""
set section_lines 0
array set declared {}
array set found {ROW 0 TRACKS 0 RECT 0 FILL_RECT 0 NETS_ROUTED 0}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {$section ne ""} {
    if {[regexp "^END\\s+$section\$" $line]} {
      set section ""
    } elseif {$section eq "BLOCKAGES" && [regexp {RECT} $line]} {
      incr found(RECT)
    } elseif {$section eq "FILLS"} {
      if {[regexp {\m(POLYGON|VIA)\M} $line]} {
        stop "the DEF has fill of a form that this check does not read: $line"
      }
      incr found(FILL_RECT) [regexp -all {\mRECT\M} $line]
    } elseif {$section eq "NETS" && [regexp {\m(ROUTED|FIXED|COVER)\M} $line]} {
      incr found(NETS_ROUTED)
    }
    continue
  }
  set keyword [lindex [split $line] 0]
  if {$keyword ni $known} {
    stop "the DEF has a section $keyword that this check does not read"
  }
  if {[regexp {^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|FILLS|SPECIALNETS|NETS|PROPERTYDEFINITIONS|REGIONS|GROUPS)\s*(\d*)} $line -> section count]} {
    if {$count ne ""} {
      set declared($section) $count
    }
  } elseif {$keyword in {ROW TRACKS}} {
    incr found($keyword)
  }
}
close $channel
if {$section ne ""} {
  stop "the DEF ends inside its $section section"
}
foreach {section count} [list COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] ROW [llength [$block getRows]] TRACKS [track_patterns $block]] {
  if {$section in {ROW TRACKS}} {
    set expected $found($section)
  } elseif {[info exists declared($section)]} {
    set expected $declared($section)
  } else {
    stop "the DEF has no $section section"
  }
  if {$expected != $count} {
    stop "the DEF gives $expected of $section and $count were read"
  }
}
set obstruction_count [expr {[llength [$block getObstructions]] + [llength [$block getBlockages]]}]
if {$found(RECT) != $obstruction_count} {
  stop "the DEF gives $found(RECT) blockage shapes and $obstruction_count were read"
}
if {$found(FILL_RECT) != [llength [$block getFills]]} {
  stop "the DEF gives $found(FILL_RECT) fill shapes and [llength [$block getFills]] were read"
}
set routed [expr {$found(NETS_ROUTED) > 0}]

# cells by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# starting utilization
# The core is sized at the first synthesis, so the figure is the synthesized
# cells and the memories over the core of this layout.
set channel [open $::env(FLOORPLAN_NETLIST) r]
set cell_area 0.0
set macro_area 0.0
set unknown {}
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(} $line -> name]} continue
  if {$name in {module input output wire inout assign}} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    lappend unknown $name
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $channel
if {[llength $unknown]} {
  stop "the netlist has cells without a view: [lrange [lsort -unique $unknown] 0 4]"
}
if {$cell_area == 0.0} {
  stop "no cell was read from $::env(FLOORPLAN_NETLIST)"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $setting(STARTING_UTILIZATION)
report [expr {abs($utilization - $target) <= 1.0}] utilization [format "%.1f%% at the first synthesis, against %s +- 1 (cells %.0f um2, memories %.0f um2, core %.0f um2)" $utilization $target $cell_area $macro_area $core_area]

# outline
# The die is what the chip sees, and the abstract gives it as the macro's size.
set ratio [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($ratio / 1.5 - 1.0) <= 0.001}] outline [format "die %.3f x %.3f um, %.4f to 1 against 1.5 within 0.1%%" [um [$die dx]] [um [$die dy]] $ratio]

# keep-outs
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $intruders] == 0}] keep-outs [format "%d cells inside the %.2f x %.2f um keep-out of %d memories%s" [llength $intruders] [um $halo_x] [um $halo_y] [llength $macros] [expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]]

# pin sides
set sides {
  north {cand_*}
  west {ref_fill_* org_fill_*}
  east {result_* vector_*}
  south {clk rst_n ring_* scan_*}
}
set tolerance [expr {$dbu / 10}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} break
  }
  set actual ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax] - $tolerance} { set actual north }
      if {[$box yMin] <= [$die yMin] + $tolerance} { set actual south }
      if {[$box xMin] <= [$die xMin] + $tolerance} { set actual west }
      if {[$box xMax] >= [$die xMax] - $tolerance} { set actual east }
    }
  }
  incr counted
  if {$wanted eq "" || $actual ne $wanted} {
    lappend misplaced "$name on [expr {$actual eq "" ? "no edge" : $actual}] for [expr {$wanted eq "" ? "no planned edge" : $wanted}]"
  }
}
report [expr {$counted > 0 && [llength $misplaced] == 0}] pin-sides [format "%d of %d signal pins off their planned edge%s" [llength $misplaced] $counted [expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]]

# pin order
# Every level keeps the order of the release table's pins along each edge, so
# that the chip's wiring to one outline serves the others.
if {[catch {open $setting(PIN_PLACEMENT) r} stream]} {
  stop "cannot read the pin table $setting(PIN_PLACEMENT)"
}
set table_pins {}
while {[gets $stream line] >= 0} {
  if {[regexp {^place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}} $line -> name x y]} {
    lappend table_pins [list $name $x $y]
  } elseif {[string match place_pin* $line]} {
    stop "unread line in $setting(PIN_PLACEMENT): $line"
  }
}
close $stream
set table_east [tcl::mathfunc::max {*}[lmap pin $table_pins {lindex $pin 1}]]
set table_north [tcl::mathfunc::max {*}[lmap pin $table_pins {lindex $pin 2}]]
array set table_order {}
array set layout_order {}
foreach pin $table_pins {
  lassign $pin name x y
  if {$y == $table_north} {
    lappend table_order(north) [list $x $name]
  } elseif {$x == $table_east} {
    lappend table_order(east) [list $y $name]
  } elseif {$x < 1.0} {
    lappend table_order(west) [list $y $name]
  } else {
    lappend table_order(south) [list $x $name]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax] - $tolerance} {
    lappend layout_order(north) [list $x [$bterm getName]]
  } elseif {[$box xMax] >= [$die xMax] - $tolerance} {
    lappend layout_order(east) [list $y [$bterm getName]]
  } elseif {[$box xMin] <= [$die xMin] + $tolerance} {
    lappend layout_order(west) [list $y [$bterm getName]]
  } else {
    lappend layout_order(south) [list $x [$bterm getName]]
  }
}
set disorder {}
foreach side {north east south west} {
  set wanted [lmap pin [lsort -real -index 0 [expr {[info exists table_order($side)] ? $table_order($side) : {}}]] {lindex $pin 1}]
  set actual [lmap pin [lsort -integer -index 0 [expr {[info exists layout_order($side)] ? $layout_order($side) : {}}]] {lindex $pin 1}]
  if {$wanted ne $actual} {
    set index 0
    while {[lindex $wanted $index] eq [lindex $actual $index]} { incr index }
    lappend disorder "$side edge differs at pin [expr {$index + 1}] ([lindex $actual $index] for [lindex $wanted $index])"
  }
}
report [expr {[llength $table_pins] > 0 && [llength $disorder] == 0}] pin-order [expr {[llength $disorder] ? [join $disorder "; "] : "[llength $table_pins] pins in the order of $setting(PIN_PLACEMENT) on every edge"}]

# macro orientation
# The memories have every signal pin on one edge. The 256x128 pairs face each
# other across their channel, and the 256x64 memories face west.
proc pin_side {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}
set wide {}
set narrow {}
foreach macro $macros {
  switch [[$macro getMaster] getName] {
    fakeram_256x128 { lappend wide [list [[$macro getBBox] xMin] $macro] }
    fakeram_256x64 { lappend narrow $macro }
  }
}
set wrong {}
set channels {}
if {[llength $wide] != 6 || [llength $narrow] != 2 || [llength $macros] != 8} {
  lappend wrong "[llength $wide] 256x128 and [llength $narrow] 256x64 memories of [llength $macros] macros, against 6 and 2"
}
set wide [lsort -integer -index 0 $wide]
for {set index 0} {$index + 1 < [llength $wide]} {incr index 2} {
  set west_macro [lindex $wide $index 1]
  set east_macro [lindex $wide [expr {$index + 1}] 1]
  if {[pin_side $west_macro] ne "east" || [pin_side $east_macro] ne "west"} {
    lappend wrong "[$west_macro getName] faces [pin_side $west_macro] and [$east_macro getName] faces [pin_side $east_macro]"
  }
  lappend channels [format %.2f [um [expr {[[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax]}]]]
}
foreach macro $narrow {
  if {[pin_side $macro] ne "west"} {
    lappend wrong "[$macro getName] faces [pin_side $macro]"
  }
}
report [expr {[llength $wrong] == 0}] macro-orientation [expr {[llength $wrong] ? [join $wrong "; "] : "pairs face each other across channels of [join $channels {, }] um, vector memories face west"}]

# scan chains
# Chains are traced through the nets of the DEF, across buffers and inverters
# that the flow may insert, from each scan_in port to its scan_out port.
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and outputs reached from a net, across repeaters
proc scan_loads {net} {
  set inputs {}
  set outputs {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[is_repeater $inst]} {
        lappend pending [repeater_output $inst]
      }
    }
  }
  return [list $inputs $outputs]
}

# the port behind an input pin, across repeaters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] || [[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chains {}
set problems {}
set on_chain {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last NULL
  while {1} {
    lassign [scan_loads $net] inputs outputs
    if {[llength $inputs] > 1} {
      lappend problems "chain $index forks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $inputs] == 0} {
      if {$outputs ne [list "scan_out\[$index\]"]} {
        lappend problems "chain $index ends at [expr {[llength $outputs] ? [join $outputs] : "nothing"}] after $length flip-flops"
      }
      break
    }
    set flop [lindex $inputs 0]
    if {[dict exists $on_chain $flop]} {
      lappend problems "chain $index meets [$flop getName] a second time"
      break
    }
    dict set on_chain $flop $index
    incr length
    set source [source_port [$flop findITerm CLK]]
    if {$source ni $clocks} {
      lappend clocks $source
    }
    set last $flop
    set net [repeater_output $flop]
  }
  if {$last ne "NULL" && [string match *capture_stage* [$last getName]]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  if {[llength $clocks] != 1} {
    lappend problems "chain $index has the clocks {$clocks}"
  }
  lappend chains [list $index $length [lindex $clocks 0]]
}

# every flip-flop a scan flip-flop on a chain, its enable on scan_en; spare
# flip-flops stay off the chains with their inputs tied until a fix uses them
set plain 0
set off_chain 0
set enables 0
set spare_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match spare_c* [$inst getName]] && ![dict exists $on_chain $inst]} {
    incr spare_flops
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    incr plain
    continue
  }
  if {![dict exists $on_chain $inst]} {
    incr off_chain
  }
}
foreach inst $cells {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || ([string match spare_c* [$inst getName]] && ![dict exists $on_chain $inst])} continue
  if {[source_port $enable] ne "scan_en"} {
    incr enables
  }
}
if {$plain || $off_chain || $enables} {
  lappend problems "$plain flip-flops without scan, $off_chain scan flip-flops off every chain, $enables test enables not driven from scan_en"
}

set core_lengths {}
set ring_count 0
foreach chain $chains {
  lassign $chain index length clock
  switch $clock {
    clk { lappend core_lengths $length }
    ring_clk { incr ring_count }
  }
}
set balance ""
if {[llength $core_lengths]} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set balance "$shortest to $longest flip-flops on clk"
  if {$longest > 1.1 * $shortest} {
    lappend problems "clk chains from $shortest to $longest flip-flops, more than 10% apart"
  }
}
if {[llength $core_lengths] != 16 || $ring_count != 1 || $setting(SCAN_CHAINS_CLK) != 16 || $setting(SCAN_CHAINS_RING_CLK) != 1} {
  lappend problems "[llength $core_lengths] chains on clk and $ring_count on ring_clk (the flow asks for $setting(SCAN_CHAINS_CLK) and $setting(SCAN_CHAINS_RING_CLK)), against 16 and 1"
}
if {[llength $problems] > 4} {
  set problems [concat [lrange $problems 0 3] [list "[expr {[llength $problems] - 4}] more"]]
}
report [expr {[llength $problems] == 0}] scan-chains [expr {[llength $problems] ? [join $problems "; "] : "16 chains on clk ($balance) and 1 on ring_clk, [dict size $on_chain] flip-flops, $spare_flops spare flip-flops off the chains"}]

# routing layers
set top_layer [$tech findLayer M7]
set high {}
if {$setting(MAX_ROUTING_LAYER) ne "M7"} {
  lappend high "the flow routes up to $setting(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# layer shapes of a placed via, as {layer xMin yMin xMax yMax}
proc via_shapes {via origin} {
  lassign $origin x y
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

# wire and via shapes of a routed net
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_shapes $via [$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set signal_shapes {}
if {$routed} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [net_shapes $net] {
      set layer [$tech findLayer [lindex $shape 0]]
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high "net [$net getName] on [lindex $shape 0]"
      }
      if {[lindex $shape 0] eq "M7"} {
        lappend signal_shapes [list [$net getName] {*}[lrange $shape 1 end]]
      }
    }
  }
}
report [expr {[llength $high] == 0}] routing-layers [expr {[llength $high] ? "[llength $high] above M7, such as [lindex $high 0]" : "signals stay on M7 and below[expr {$routed ? "" : " (pins only: the DEF has no signal wiring yet)"}]"}]

# M7 reservation
# M7 runs north to south. Every third track must carry a routing blockage over
# the whole core height, and no other track may carry one.
set grid [$block findTrackGrid $top_layer]
if {$grid eq "NULL"} {
  stop "the DEF has no M7 tracks"
}
set tracks [$grid getGridX]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set covered {}
set wide_blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  set low [expr {int(ceil(double([$box xMin] - $first) / $pitch))}]
  set high_index [expr {int(floor(double([$box xMax] - $first) / $pitch))}]
  if {$high_index > $low} {
    incr wide_blockages
  }
  for {set track $low} {$track <= $high_index} {incr track} {
    dict lappend covered $track [list [$box yMin] [$box yMax]]
  }
}
set inside {}
foreach x $tracks {
  if {$x > [$core xMin] && $x < [$core xMax]} {
    lappend inside [expr {($x - $first) / $pitch}]
  }
}

# the reserved phase is the one with the most blocked tracks
set phase -1
set votes {0 0 0}
foreach track [dict keys $covered] {
  lset votes [expr {$track % 3}] [expr {[lindex $votes [expr {$track % 3}]] + 1}]
}
if {[dict size $covered]} {
  set phase [lsearch -exact $votes [tcl::mathfunc::max {*}$votes]]
}
set open_tracks 0
set stray 0
set reserved {}
foreach track $inside {
  if {$track % 3 != $phase} continue
  lappend reserved $track
  set reach [$core yMin]
  if {[dict exists $covered $track]} {
    foreach span [lsort -integer -index 0 [dict get $covered $track]] {
      lassign $span bottom top
      if {$bottom <= $reach && $top > $reach} {
        set reach $top
      }
    }
  }
  if {$reach < [$core yMax]} {
    incr open_tracks
  }
}
dict for {track spans} $covered {
  if {$track % 3 != $phase} {
    incr stray
  }
}

# block shapes on reserved tracks: supply wiring, pins, fill and, once routed, signal wiring
set half_width [expr {[$top_layer getWidth] / 2}]
set on_track {}
set m7_shapes $signal_shapes
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach shape [via_shapes $via [$sbox getViaXY]] {
          if {[lindex $shape 0] eq "M7"} {
            lappend m7_shapes [list [$net getName] {*}[lrange $shape 1 end]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq "M7"} {
    set box [$fill getRect]
    lappend m7_shapes [list fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach shape $m7_shapes {
  lassign $shape owner x0 y0 x1 y1
  set low [expr {int(ceil(double($x0 - $half_width - $first) / $pitch))}]
  set high_index [expr {int(floor(double($x1 + $half_width - $first) / $pitch))}]
  for {set track $low} {$track <= $high_index} {incr track} {
    if {$track % 3 == $phase && $x1 > $first + $track * $pitch - $half_width && $x0 < $first + $track * $pitch + $half_width} {
      lappend on_track "$owner at x [format %.3f [um [expr {$first + $track * $pitch}]]]"
      break
    }
  }
}
set reservation_ok [expr {$phase >= 0 && [llength $reserved] > 0 && $open_tracks == 0 && $stray == 0 && $wide_blockages == 0 && [llength $on_track] == 0}]
report $reservation_ok m7-reservation [format "%d reserved tracks (phase %d of 3) of %d in the core, %d not blocked over the core height, %d blockages on other tracks, %d blockages wider than a track, %d block shapes on reserved tracks%s" [llength $reserved] $phase [llength $inside] $open_tracks $stray $wide_blockages [llength $on_track] [expr {[llength $on_track] ? ", such as [lindex $on_track 0]" : ""}]]

# slice registers
# The flow writes each column's rectangle and register count. The registers
# whose names start with one of the flow's slice prefixes for that column must
# all lie inside it.
set channel [open $setting(SLICE_FILE) r]
set slices {}
gets $channel header
if {$header ne "column,x_min_um,y_min_um,x_max_um,y_max_um,registers"} {
  close $channel
  stop "$setting(SLICE_FILE) does not start with the expected header"
}
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line] ,]
  if {[llength $fields] != 6} {
    close $channel
    stop "cannot read the slice line '$line' in $setting(SLICE_FILE)"
  }
  foreach field $fields {
    if {![string is double -strict $field]} {
      close $channel
      stop "cannot read the slice line '$line' in $setting(SLICE_FILE)"
    }
  }
  lassign $fields column x0 y0 x1 y1 registers
  dict set slices $column [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $registers]
}
close $channel
set outside {}
set slice_registers 0
set mismatch {}
for {set column 0} {$column < $setting(SLICE_COLUMNS)} {incr column} {
  if {![dict exists $slices $column]} {
    lappend mismatch "column $column has no slice"
    continue
  }
  lassign [dict get $slices $column] x0 y0 x1 y1 registers
  set prefixes {}
  foreach pattern $setting(SLICE_PATTERNS) {
    lappend prefixes [format $pattern $column]
  }
  set count 0
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set member 0
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set member 1
      }
    }
    if {!$member} continue
    incr count
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      lappend outside $name
    }
  }
  if {$count == 0 || $count != $registers} {
    lappend mismatch "column $column has $count registers where $registers were placed"
  }
  incr slice_registers $count
}
report [expr {[llength $mismatch] == 0 && [llength $outside] == 0}] slices [format "%d of %d slice registers outside their slice%s%s" [llength $outside] $slice_registers [expr {[llength $outside] ? ", such as [lindex $outside 0]" : ""}] [expr {[llength $mismatch] ? ", [join $mismatch {, }]" : ""}]]

puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}] $passes of [expr {$passes + $failures}] checks passed"
exit [expr {$failures ? 1 : 0}]
