# usage: SLEW_DEF=... SLEW_SPEF=... SLEW_PINS=FILE openroad -no_init -exit scripts/slew_pins.tcl
# Slews at SS of the pins listed in SLEW_PINS (one a line), from a DEF and a SPEF, with
# the functional constraints; for setting the flow's reading beside sign-off's.

foreach path [list $::env(SLEW_DEF) $::env(SLEW_SPEF) $::env(SLEW_PINS)] {
  if {![file readable $path]} {
    puts "slew_pins: FAIL cannot read $path"
    exit 1
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$memory.lef
}
read_def $::env(SLEW_DEF)
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]] {
    read_liberty $library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SLEW_SPEF)

set channel [open $::env(SLEW_PINS) r]
set missing 0
while {[gets $channel name] >= 0} {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts "slew_pins: no pin $name"
    incr missing
    continue
  }
  puts [format "slew %-70s %7.1f ps" $name [get_property $pin slew_max]]
}
close $channel
if {$missing > 0} {
  puts "slew_pins: FAIL $missing pins not found"
  exit 1
}
puts "slew_pins: done"
