# slice table of the hand-off views, from the flow's slice file and settings
set columns $::env(SLICE_COLUMNS)

# slices written by the placement
set channel [open $::env(SLICE_FILE) r]
gets $channel header
if { $header ne "column,x_min_um,y_min_um,x_max_um,y_max_um,registers" } {
  error "$::env(SLICE_FILE) does not start with the slice header"
}
set rows [dict create]
while { [gets $channel line] >= 0 } {
  set fields [split [string trim $line] ,]
  if { [llength $fields] != 6 } {
    error "cannot read the slice line '$line' in $::env(SLICE_FILE)"
  }
  dict set rows [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
for { set column 0 } { $column < $columns } { incr column } {
  if { ![dict exists $rows $column] } {
    error "$::env(SLICE_FILE) has no slice for column $column"
  }
}
if { [dict size $rows] != $columns } {
  error "$::env(SLICE_FILE) holds [dict size $rows] slices, where the flow has $columns columns"
}

# name prefixes as the placement takes them: the last slice also holds the
# output columns that have no interpolation column of their own
set table [open $::env(VIEW_SLICES) w]
puts $table "column,x_min_um,y_min_um,x_max_um,y_max_um,registers,name_prefixes"
for { set column 0 } { $column < $columns } { incr column } {
  set outputs [list $column]
  if { $column == $columns - 1 } {
    for { set output $columns } { $output < 4 } { incr output } {
      lappend outputs $output
    }
  }
  set prefixes {}
  foreach pattern $::env(SLICE_PATTERNS) {
    foreach output $outputs {
      lappend prefixes [format $pattern $output]
    }
  }
  puts $table "$column,[join [dict get $rows $column] ,],[join $prefixes { }]"
}
close $table

file copy -force [file join [file dirname [info script]] slice_check.tcl] $::env(VIEW_SLICE_CHECK)
puts "slice view: $columns slices in $::env(VIEW_SLICES), check in $::env(VIEW_SLICE_CHECK)"
