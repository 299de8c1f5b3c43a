# ECO revision of the bank's write arbiter in its routed database (patch from eco_logic.py)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(CSVP_ECO_START)
log_cmd read_db {*}[hier_options] $start/6_final.odb
log_cmd read_sdc $start/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the routed start and the level's constraints, read in the
# order that eco.tcl gives its reasons for
proc csvp_read_start_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CSVP_ECO_START)/6_final.spef
  }
}
csvp_read_start_spef
set ::clock_tree_built 1
source $::env(CSVP_SDC)
set_propagated_clock [all_clocks]
csvp_read_start_spef

set report [open $::env(REPORTS_DIR)/6_eco_logic.rpt w]
proc csvp_report {line} {
  puts $::report $line
  puts "ECO logic: $line"
}
proc csvp_corner_slack {corner delay} {
  set worst ""
  foreach timing_path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $timing_path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc csvp_timing {label} {
  foreach corner $::env(CORNERS) {
    csvp_report [format "%-24s %-4s setup %8.1f ps  hold %8.1f ps" $label $corner \
                   [csvp_corner_slack $corner max] [csvp_corner_slack $corner min]]
  }
}
csvp_timing "start, routed"

# Cells and wires as they stand
set before [dict create]
set spacers [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set spacers [$inst getName] 1
  }
}
set names_before [dict create]
foreach net [$block getNets] {
  dict set names_before [$net getName] 1
}
remove_fillers
global_route -start_incremental

# Keep-outs held for this ECO
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $keepouts] != 2} {
  error "ECO logic: [llength $keepouts] hard keep-outs, the floorplan holds two"
}
csvp_report "keep-outs removed: [join [lmap box $keepouts {format {(%.3f %.3f %.3f %.3f)} \
  {*}[lmap value $box {expr {$value / double($dbu)}}]}] {, }]"

# The patch names cells and nets as the netlist writes them, where the
# database escapes brackets
source $::env(CSVP_ECO_PATCH)
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [string map {\\ ""} [$inst getName]] $inst
}
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [string map {\\ ""} [$net getName]] $net
}
proc csvp_net {name} {
  if {![dict exists $::nets_by_name $name]} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::nets_by_name $name $net
  }
  return [dict get $::nets_by_name $name]
}
proc csvp_inst {name} {
  if {![dict exists $::insts_by_name $name]} {
    error "ECO logic: no instance $name in the start database"
  }
  return [dict get $::insts_by_name $name]
}

# Nets whose pins change, routed again below
set touched [dict create]
proc csvp_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

set db [ord::get_db]
set new_insts {}
foreach cell $csvp_eco_new_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO logic: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set insts_by_name $name $inst
  foreach {pin net_name} $pins {
    set net [csvp_net $net_name]
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
}
foreach move $csvp_eco_moves {
  lassign $move name pin net_name
  set iterm [[csvp_inst $name] findITerm $pin]
  csvp_touch [$iterm getNet]
  $iterm disconnect
  set net [csvp_net $net_name]
  $iterm connect $net
  csvp_touch $net
}
foreach name $csvp_eco_removed {
  set inst [csvp_inst $name]
  foreach iterm [$inst getITerms] {
    csvp_touch [$iterm getNet]
  }
  dict unset insts_by_name $name
  odb::dbInst_destroy $inst
}
# Nets left with no pin go
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    dict unset nets_by_name [string map {\\ ""} $name]
    odb::dbNet_destroy $net
  }
}
global_connect
csvp_report "patch: [llength $new_insts] cells added, [llength $csvp_eco_removed] removed,\
  [llength $csvp_eco_moves] pins moved to new nets"

# Each new cell starts at the mean of the points it connects to, the
# driver of every net it reads and the mean of the loads of every net it
# drives, so that a high-fanout input such as pass_valid counts once. The
# first trial pulled every cell into the keep-outs beside the write pins,
# and the urgent, grant and retire terms then crossed the bank twice on
# their way between the packers; only a cell whose start falls within
# CSVP_ECO_KEEPOUT_REACH um of a keep-out goes into it now.
proc csvp_inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc csvp_known {inst} {
  return [expr {[lsearch -exact $::new_insts $inst] < 0 || [dict exists $::placed [$inst getName]]}]
}
proc csvp_net_point {net inst driver} {
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {$other_inst eq $inst || [$other isOutputSignal] != $driver || ![csvp_known $other_inst]} {
      continue
    }
    lassign [csvp_inst_xy $other_inst] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc csvp_keepout_spot {x y} {
  set reach [expr {$::env(CSVP_ECO_KEEPOUT_REACH) * $::dbu}]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1 - 540)}]
    set cy [expr {min(max($y, $y0), $y1 - 270)}]
    if {abs($cx - $x) + abs($cy - $y) <= $reach} {
      return [list $cx $cy]
    }
  }
  return [list $x $y]
}
set placed [dict create]
foreach round {1 2 3 4 5 6} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set point [csvp_net_point $net $inst [expr {![$iterm isOutputSignal]}]]
      if {[llength $point]} {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      lassign [csvp_keepout_spot $x $y] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    lassign [lindex $keepouts 0] x0 y0
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
  }
}

# Old cells stay locked while the new ones are legalized
proc csvp_legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [regsub {_(R|L|SL)$} [lindex [dict get $::before $name] 2] ""] eq
        [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
csvp_legalize

# Distance of each new cell from the keep-outs, in um
proc csvp_keepout_distance {inst} {
  set box [$inst getBBox]
  set best ""
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    set dx [expr {max(0, $x0 - [$box xMin], [$box xMax] - $x1)}]
    set dy [expr {max(0, $y0 - [$box yMin], [$box yMax] - $y1)}]
    set distance [expr {($dx + $dy) / double($::dbu)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set inside 0
set farthest 0.0
foreach inst $new_insts {
  set distance [csvp_keepout_distance $inst]
  if {$distance == 0} {
    incr inside
  }
  set farthest [expr {max($farthest, $distance)}]
}
csvp_report [format "placement: %d of %d new cells inside the keep-outs, the farthest %.2f um outside" \
               $inside [llength $new_insts] $farthest]

# Parasitics: every net that the patch changed, old or new, is estimated
# from its placement with the wire's resistance as well as its
# capacitance, and every other net keeps the start's SPEF. The first trial
# gave those nets their wire capacitance alone as a load and read setup
# +15.1 ps after repair, and the route read -76.1 ps on 349 packer
# registers, behind new nets of 20 fF and 120 ps of slew. Nets that the
# repair then adds or changes are estimated as it goes.
set changed_old [dict create]
foreach name [dict keys $touched] {
  if {[dict exists $names_before $name] && [$block findNet $name] ne "NULL"} {
    dict set changed_old $name 1
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $names_before [$net getName]]} {
      dict set changed_old [$net getName] 1
    }
  }
}
set estimated [dict keys $changed_old]
foreach net [$block getNets] {
  if {![dict exists $names_before [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend estimated [$net getName]
  }
}
set handle [open $::env(OBJECTS_DIR)/6_eco_logic_estimated_nets.txt w]
puts $handle [join $estimated "\n"]
close $handle
# read_spef replaces every net's parasitics, so the estimate is written
# out and merged into a copy of the start's SPEF
estimate_parasitics -placement -spef_file $::env(OBJECTS_DIR)/6_eco_logic_estimate.spef
set estimate [lindex [lsort [glob $::env(OBJECTS_DIR)/6_eco_logic_estimate*.spef]] 0]
csvp_report [exec python3 $::env(CSVP_ROOT)/flow/scripts/eco_logic_spef.py --spef $start/6_final.spef \
  --estimate $estimate --nets $::env(OBJECTS_DIR)/6_eco_logic_estimated_nets.txt \
  --out $::env(OBJECTS_DIR)/6_eco_logic_merged.spef]
csvp_report "[dict size $changed_old] old nets changed and [expr {[llength $estimated] - [dict size $changed_old]}] new,\
  estimated from placement"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_logic_merged.spef
}
csvp_timing "patched, placed"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1

# Repair at both corners with the level's margins for a routed repair.
# Buffers of the start stay: their removal would rewire old nets.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(CSVP_ECO_SETUP_MARGIN)
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_design_helper
repair_timing_helper
csvp_timing "repaired, estimated"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout cap slew} -digits 1
# A trial of the placement alone stops here with the placed database and
# netlist, which the function checks can read
if {[info exists ::env(CSVP_ECO_PLACE_ONLY)] && $::env(CSVP_ECO_PLACE_ONLY)} {
  csvp_legalize
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_verilog $::env(RESULTS_DIR)/6_final.v
  close $report
  exit
}
csvp_legalize

# Wires of every net on a new, moved or resized cell go, with those of the
# nets that the patch changed
set changed {}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    lappend changed $inst
  } else {
    lassign [dict get $before $name] x y old_master
    set same_place [expr {[list $x $y] eq [$inst getLocation]}]
    set same_master [expr {$old_master eq [[$inst getMaster] getName]}]
    if {$same_place && $same_master} {
      continue
    }
    if {!$same_place} {
      incr moved
    }
    if {!$same_master} {
      incr resized
    }
    # A swap of threshold voltage in place keeps footprint and pins
    if {$same_place && [regsub {_(R|L|SL)$} $old_master ""] eq
        [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
      continue
    }
    lappend changed $inst
  }
  foreach iterm [$inst getITerms] {
    csvp_touch [$iterm getNet]
  }
}
set removed 0
set current [dict create]
foreach inst [$block getInsts] {
  dict set current [$inst getName] 1
}
dict for {name data} $before {
  if {![dict exists $current $name] && ![dict exists $spacers $name]} {
    incr removed
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
csvp_report "cells_added $added"
csvp_report "cells_moved $moved"
csvp_report "cells_resized $resized"
csvp_report "cells_removed $removed"
csvp_report "nets_rerouted [dict size $touched]"
global_route -end_incremental

# Detailed routing with the flow's iteration limit. On a pin without
# access (DRT-1231) the nets of that pin's cell are taken up and routed
# again, as in eco.tcl.
proc csvp_pins_without_access {} {
  set pins {}
  foreach log [glob -nocomplain $::env(LOG_DIR)/6_eco_logic*.log] {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $handle
  }
  return [lsort -unique $pins]
}
set cleared {}
foreach attempt {1 2 3} {
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
                       -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
  if {!$failed} {
    break
  }
  csvp_report "detailed routing attempt $attempt failed: $message"
  set pins [lmap pin [csvp_pins_without_access] {expr {$pin in $cleared ? [continue] : $pin}}]
  if {![llength $pins] || $attempt == 3} {
    error "ECO logic: detailed routing failed: $message"
  }
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  lappend cleared {*}$pins
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
csvp_report "router violations $violations"

# Fill, supplies and the result as the routed database of this variant
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $report

# A load set on a net would stand in for its parasitics in every later
# session (eco.tcl), so the SDC keeps loads on ports alone
set handle [open $::env(RESULTS_DIR)/6_1_fill.sdc]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^set_load\s.*\[get_nets }] "\n"]
close $handle
