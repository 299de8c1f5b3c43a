# Last setup and hold misses of a routed level, repaired on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_before_eco.odb

# The final report's parasitics, read for each corner. The database is
# written before any extraction in this session, because extraction drops
# the router's patches.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Cells as they stand, so that only new and resized ones move and reroute
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)
repair_design_helper
repair_timing_helper

# Old cells stay where they are while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, moved or resized cell go, and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1

# Fill, supplies and the result in place of the routed database
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

