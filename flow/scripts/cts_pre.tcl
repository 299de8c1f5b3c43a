# Clock wires and register files before the tree

# The platform estimates clock wires at 51 ohm/um. The top's trunks run on
# M4 to M6, and M5 has 19. In the partitions the router takes most of the
# tree's wire below M4, so they estimate on M3 (36 ohm/um), CSVP_CLOCK_WIRE_LAYER.
set_wire_rc -clock -layer $::env(CSVP_CLOCK_WIRE_LAYER)

# The tree builder would put the register files on a macro tree of their
# own, balanced apart from the registers. Their clock pins leave the net
# here, and cts_post.tcl hangs them on the register tree at a chosen lead.
set ::csvp_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::csvp_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::csvp_macro_clock_pins] macro clock pins taken off their nets"

# Wide clock gates cloned, one copy for each group of their registers
# (clock_leaves.tcl), legalised and the new enable fan-out repaired
source $::env(CSVP_ROOT)/flow/scripts/clock_leaves.tcl
csvp_gate_masters
if {[csvp_clone_gates] > 0} {
  estimate_parasitics -placement
  repair_design_helper
  set result [catch {detailed_placement} message]
  if {$result} {
    error "Detailed placement failed after cloning clock gates: $message"
  }
}
