add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# m7 straps take one track each, vdd and vss on the two free tracks between reserved ones
# (every third m7 track is reserved), so the via stacks from m6 to m8 land there
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [lindex [$m7_grid getGridPatternX 0] 0]
set m7_pitch [lindex [$m7_grid getGridPatternX 0] 2]
set core_west [[$block getCoreArea] xMin]
set first_free_track [expr $m7_origin + $m7_pitch + 3 * $m7_pitch * ceil(double($core_west - $m7_origin) / (3 * $m7_pitch))]
set m7_offset [expr ($first_free_track - $core_west) / $units]
set m7_strap_pitch [expr 112 * 3 * $m7_pitch / double($units)]

# core grid, supply pins on m9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 1.0 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the via arrays within the spacing rules of v6 and v8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: supply on m4, joined by m5 straps across each memory
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
