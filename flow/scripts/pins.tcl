# Every grade takes the pins of the 1.188 GHz release layout, so that each
# macro is a drop-in for the others. place_pins then finds nothing to move.
source $::env(PIN_PLACEMENT)

set loose {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "[llength $loose] pins have no place in $::env(PIN_PLACEMENT), such as [lindex $loose 0]"
}
