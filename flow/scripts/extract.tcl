# parasitics of a routed layout with the platform's extraction rules, in the
# open extractor that sign-off uses
read_lef $::env(RC_TECH_LEF)
foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# The technology LEF gives the cuts no resistance. The platform's wire model gives
# each via's, in kilohms.
set model [open $::env(RC_MODEL)]
set vias 0
foreach line [split [read $model] \n] {
  if { [regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $resistance * 1000.0 }]
    incr vias
  }
}
close $model
if { $vias == 0 } {
  error "no via resistance in $::env(RC_MODEL)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "extract: $vias via resistances, parasitics in $::env(RC_SPEF)"
