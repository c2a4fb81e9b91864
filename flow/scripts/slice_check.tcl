# usage: SLICE_DEF=ame.def SLICE_LEFS="TECH.lef CELLS.lef ... fakeram_256x64.lef" openroad -exit ame_slices.tcl
#    or: SLICE_DB=ame.odb openroad -exit ame_slices.tcl
# SLICE_TABLE names the slice table, by default the .csv beside this script.
# The layout must be the macro's own (DEF or database of ame alone), so that
# the table's rectangles, given from the lower left corner of the outline,
# apply without a transform.

proc stop { text } {
  puts "ame_slices: FAIL $text"
  exit 1
}

# layout
set table_path [file rootname [info script]].csv
if { [info exists ::env(SLICE_TABLE)] } {
  set table_path $::env(SLICE_TABLE)
}
set has_db [expr { [info exists ::env(SLICE_DB)] && $::env(SLICE_DB) ne "" }]
set has_def [expr { [info exists ::env(SLICE_DEF)] && $::env(SLICE_DEF) ne "" }]
if { $has_db == $has_def } {
  stop "give the layout as either SLICE_DB or SLICE_DEF with SLICE_LEFS"
}
if { $has_db } {
  set inputs [list $::env(SLICE_DB) $table_path]
} else {
  if { ![info exists ::env(SLICE_LEFS)] || [llength $::env(SLICE_LEFS)] == 0 } {
    stop "SLICE_DEF needs the technology, cell and memory LEF files in SLICE_LEFS"
  }
  set inputs [concat $::env(SLICE_LEFS) [list $::env(SLICE_DEF) $table_path]]
}
foreach path $inputs {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
}
if { [catch {
  if { $has_db } {
    read_db $::env(SLICE_DB)
  } else {
    foreach lef $::env(SLICE_LEFS) {
      read_lef $lef
    }
    read_def $::env(SLICE_DEF)
  }
} message] } {
  stop "cannot read the layout: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  stop "the layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set origin_x [[$block getDieArea] xMin]
set origin_y [[$block getDieArea] yMin]

# slice table
set channel [open $table_path r]
gets $channel header
if { $header ne "column,x_min_um,y_min_um,x_max_um,y_max_um,registers,name_prefixes" } {
  stop "$table_path does not start with the slice table header"
}
set slices {}
while { [gets $channel line] >= 0 } {
  set fields [split [string trim $line] ,]
  if { [llength $fields] != 7 } {
    stop "cannot read the line '$line' of $table_path"
  }
  lassign $fields column x_min y_min x_max y_max registers prefixes
  foreach number [list $x_min $y_min $x_max $y_max] {
    if { ![string is double -strict $number] } {
      stop "cannot read the line '$line' of $table_path"
    }
  }
  if { ![string is integer -strict $column] || ![string is integer -strict $registers] || [llength $prefixes] == 0 } {
    stop "cannot read the line '$line' of $table_path"
  }
  set box [lmap value [list $x_min $y_min $x_max $y_max] offset [list $origin_x $origin_y $origin_x $origin_y] {
    expr { round($value * $dbu) + $offset }
  }]
  lappend slices [list $column $box $registers $prefixes]
}
close $channel
if { [llength $slices] == 0 } {
  stop "$table_path holds no slice"
}

# registers of each slice
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    lappend registers [list [string map {\\ {}} [$inst getName]] $inst]
  }
}

set outside 0
set faults 0
set total 0
set owner [dict create]
foreach slice $slices {
  lassign $slice column box expected prefixes
  lassign $box x_min y_min x_max y_max
  set matched [dict create]
  set count 0
  foreach entry $registers {
    lassign $entry name inst
    set prefix ""
    foreach candidate $prefixes {
      if { [string equal -length [string length $candidate] $candidate $name] } {
        set prefix $candidate
        break
      }
    }
    if { $prefix eq "" } {
      continue
    }
    dict incr matched $prefix
    incr count
    if { [dict exists $owner $name] } {
      puts "register $name belongs to slices [dict get $owner $name] and $column"
      incr faults
    }
    dict set owner $name $column
    set bounds [$inst getBBox]
    if { [$bounds xMin] < $x_min || [$bounds yMin] < $y_min || [$bounds xMax] > $x_max || [$bounds yMax] > $y_max } {
      puts [format "outside slice %d: %s at (%.3f %.3f) to (%.3f %.3f) um" $column $name \
        [expr { double([$bounds xMin] - $origin_x) / $dbu }] [expr { double([$bounds yMin] - $origin_y) / $dbu }] \
        [expr { double([$bounds xMax] - $origin_x) / $dbu }] [expr { double([$bounds yMax] - $origin_y) / $dbu }]]
      incr outside
    }
  }
  foreach prefix $prefixes {
    if { ![dict exists $matched $prefix] } {
      puts "slice $column: no register matches $prefix"
      incr faults
    }
  }
  if { $count != $expected } {
    puts "slice $column: $count registers where the table has $expected"
    incr faults
  }
  puts "slice $column: $count registers"
  incr total $count
}

if { $outside > 0 || $faults > 0 } {
  puts "ame_slices: FAIL $outside of $total slice registers outside their slice, $faults other faults"
  exit 1
}
puts "ame_slices: PASS $total slice registers in [llength $slices] slices"
