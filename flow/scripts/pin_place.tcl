# Pins in the floorplan's order, each on a track of its edge
source $::env(CSVP_FLOORPLAN)

set pin_size {M4 {0.192 0.024} M5 {0.024 0.192}}
foreach pin $csvp_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
}
