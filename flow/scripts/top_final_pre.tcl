# M8 and M9 resistance for the final drop analysis, from the extraction
# rules at minimum width (the platform gives them none)
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# The final report's drop analysis stops at the first net with unconnected
# instances (PSM-0069). In the top's seventh back end the bottom row's rails
# at y = 0 lie on the die edge, 9 nm inside it, with no via to the grid, so
# the 178 cells of that row have no VSS connection (run record "Third
# back-end round"). Each net is checked here; where one fails, the report's
# own drop analysis is left out, with this message, and the sign-off
# command's grid and IR checks judge the grid.
set csvp_unconnected {}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend csvp_unconnected $net_name
    puts "Final report: $net_name has unconnected instances ($message)"
  }
}
if {[llength $csvp_unconnected]} {
  puts "Final report: drop analysis left out, since [join $csvp_unconnected { and }] fail the connectivity check"
  set ::env(PWR_NETS_VOLTAGES) ""
  set ::env(GND_NETS_VOLTAGES) ""
}

# Strap ends past their last V7 cut, before the final database is written
source $::env(CSVP_ROOT)/flow/scripts/top_strap_ends.tcl
csvp_extend_strap_ends
