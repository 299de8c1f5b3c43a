# Last setup and hold misses of a routed level, repaired on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_before_eco.odb

# The final report's parasitics, read for each corner, before the level's
# constraints: the port budgets count from the register nearest the clock's
# mean arrival as the SDC finds it, and without the route's parasitics it
# found one that the route clocks far from the mean. On the seventh
# round's repaired bank the SDC read first took pass_count[31], 79 ps after
# the mean at the slow corner, and the session read setup -42.1 ps on the
# input cfg_columns[9], which sign-off meets by 17.0 ps; read after the
# SPEF, its worst slack equalled sign-off's, -34.46 ps (probe on that
# bank's routed database). The SPEF is read again after the SDC, whose
# loads a session times wrongly until then. The database is written before
# any extraction in this session, because extraction drops the router's
# patches.
proc csvp_read_final_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
csvp_read_final_spef
# The level's constraints as they stand, with the tree's port budgets
set ::clock_tree_built 1
source $::env(CSVP_SDC)
set_propagated_clock [all_clocks]
csvp_read_final_spef

# Cells as they stand, so that only new and resized ones move and reroute
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
# A revision whose clock tree is frozen (the bank's ECO) is repaired
# without the tree edits below
set tree_frozen [expr {[info exists ::env(CSVP_ECO_CLOCK_TREE_FROZEN)] && $::env(CSVP_ECO_CLOCK_TREE_FROZEN)}]
# Clock gates of the level's gate master (clock_leaves.tcl), where an
# older tree left the RTL's cell
source $::env(CSVP_ROOT)/flow/scripts/clock_leaves.tcl
if {!$tree_frozen} {
  csvp_gate_masters
}

# Port registers off their clock's mean move to another tap
# (port_registers.tcl), and clock leaves whose routed slew at the slow
# corner exceeds CSVP_ECO_LEAF_SLEW ps are split as at the tree
# (clock_leaves.tcl); the tree's nets are held dont_touch, so the hold is
# lifted for the edits
source $::env(CSVP_ROOT)/flow/scripts/port_registers.tcl
set ::csvp_port_aim_left {}
# Nets that the chain aim gives a pi model and Elmore delays of their own,
# which no wire load then replaces
set ::csvp_modeled_names [dict create]
set names_before [dict create]
foreach net [$block getNets] {
  dict set names_before [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held [$net getName]
  }
}
if {!$tree_frozen} {
  csvp_aim_port_registers
}
if {!$tree_frozen && [info exists ::env(CSVP_ECO_LEAF_SLEW)] && $::env(CSVP_ECO_LEAF_SLEW) ne ""} {
  set ::env(CSVP_LEAF_SLEW) $::env(CSVP_ECO_LEAF_SLEW)
  csvp_split_leaves
}
# Nets that the edits add are in no SPEF, and the repair leaves clock nets
# alone, so without an estimate they are timed with no wire: a new clock
# buffer 40 um from four registers then clocked them 9.6 ps early (probe on
# the seventh round's placed bank), and the sixth round's first pass left
# the bank's stall output 16.3 ps short behind the clock net it added (run
# record "Sixth back-end round"). Each new net gets its wire as a load: its
# pins' half perimeter, lengthened for its fan-out as a Steiner tree is,
# times the capacitance per um of the clock wire layer
# (CSVP_CLOCK_WIRE_LAYER) in the platform's RC settings. A placement
# estimate of every net under the SPEF stops the repair (EST-0104).
proc csvp_platform_rc {} {
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $handle]
  close $handle
  return $text
}
proc csvp_layer_capacitance {layer} {
  if {![regexp "set_layer_rc -layer $layer -resistance \\S+ -capacitance (\\S+)" [csvp_platform_rc] -> capacitance]} {
    error "ECO: no capacitance of $layer in the platform's RC settings"
  }
  return $capacitance
}
# The platform's mean capacitance per um of signal wire
proc csvp_signal_capacitance {} {
  if {![regexp {set_wire_rc -signal -resistance \S+ -capacitance (\S+)} [csvp_platform_rc] -> capacitance]} {
    error "ECO: no signal wire capacitance in the platform's RC settings"
  }
  return $capacitance
}
# Gives each net that is in neither the routed database nor an earlier
# call its wire load, at per_um fF a um; returns how many it loaded
proc csvp_load_new_nets {block names_before per_um} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[dict exists $names_before [$net getName]] || [dict exists $::csvp_loaded_names [$net getName]] ||
        [dict exists $::csvp_modeled_names [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set pins [llength $xs]
    if {$pins < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half_perimeter [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set steiner [expr {$pins > 3 ? 1.0 + 0.08 * ($pins - 3) : 1.0}]
    set load [expr {$half_perimeter * $steiner * $per_um}]
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "ECO: new net [$net getName] not found by name in the timing graph"
    }
    set_load $load $sta_net
    lappend ::csvp_loaded_nets $sta_net
    dict set ::csvp_loaded_names [$net getName] 1
    puts [format "ECO: new net %s, %d pins, %.1f um, wire load %.2f" [$net getName] $pins \
            [expr {$half_perimeter * $steiner}] $load]
    incr count
  }
  puts "ECO: $count new nets given a wire load"
  return $count
}
set ::csvp_loaded_nets {}
set ::csvp_loaded_names [dict create]
csvp_load_new_nets $block $names_before [csvp_layer_capacitance $::env(CSVP_CLOCK_WIRE_LAYER)]

# by name, since the edits remove tree buffers and their nets
foreach name $held {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match csvp_leaf_net_* [$net getName]] || [string match csvp_port_aim_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(CSVP_ECO_SETUP_MARGIN)
# No pin swaps: a swapped input pin has no node in the net's SPEF, so the
# repair times it as if no wire reached it. On the drain round's bank one
# swap on the pass gate's enable path read as 18 ps gained in the second
# pass and 25 ps in the third, and each pass's route gave back 4 to 6 ps
# (-24.2, -20.4, then -14.8 ps at sign-off); six swaps on that bank's
# final database read -14.8 ps as +15.0 ps and left 14 drivers partly
# unannotated, where sizing alone read +15.0 ps with every driver
# annotated (probe on the routed database).
set ::env(SKIP_PIN_SWAP) 1
repair_design_helper

# Slow nets that repair_design leaves as they are. In the closure run's
# bank a BUFx16f drove 44 loads at 321.3 ps at FF against 320 ps, and the
# repair found the net and changed nothing. The half of such a net's loads
# farther from its driver moves to a new buffer at their centre.
proc csvp_split_slow_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
    }
    if {$driver eq "" || $clocked || [llength $loads] < 8} {
      continue
    }
    set worst 0
    foreach iterm $loads {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && $pin ne "NULL"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $::env(CSVP_ECO_SPLIT_SLEW)} {
      lappend slow [list $net $driver $loads $worst]
    }
  }

  set index 0
  foreach entry $slow {
    lassign $entry net driver loads worst
    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
                        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach row $far {
      set sum_x [expr {$sum_x + [lindex $row 1]}]
      set sum_y [expr {$sum_y + [lindex $row 2]}]
      lappend pins [sta::find_pin [lindex $row 3]]
    }
    set x [expr {$sum_x / double([llength $far]) / $dbu}]
    set y [expr {$sum_y / double([llength $far]) / $dbu}]
    incr index
    insert_buffer -buffer_cell $::env(CSVP_SPLIT_BUFFER) -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name csvp_slew_buffer_$index -net_name csvp_slew_net_$index
    puts [format "ECO: %s, %d loads at %.1f ps, %d moved to csvp_slew_buffer_%d at (%.1f, %.1f)" \
            [$net getName] [llength $loads] $worst [llength $far] $index $x $y]
  }
  puts "ECO: [llength $slow] slow nets split"
}
csvp_split_slow_nets $block

# In the closure run's third pass on the bank the repair stopped at once on
# u_pass_gate.enable (RSZ-0074: the incremental global router's route of
# the net reached one of its four loads), and again after every net had
# been routed globally afresh; in the drain round's third pass the design
# repair after the new nets' loads stopped the same way on a 63-pin net.
# Where a repair stops so, the nets it changes are timed by their placement
# from there on, as the new nets are, the routed nets keep their SPEF, and
# the repair runs again.
proc csvp_repair {helper} {
  if {![catch {$helper} message]} {
    return
  }
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  puts "ECO: $helper stopped on a net's global route, timing changed nets by placement: $message"
  estimate_parasitics -placement
  csvp_read_final_spef
  $helper
}
csvp_repair repair_timing_helper
# The nets that the repair adds are in no SPEF either, and were timed with
# no wire: in the seventh round's bank it split a 47-load net with a buffer
# whose 44 loads it saw as pins alone, timed the path through it at
# +5.3 ps, and the route gave 49.5 fF and -34.5 ps (run record "Seventh
# back-end round"). Each round gives the repair's new nets their wire load
# at the platform's mean signal capacitance and repairs again; the last
# round's own buffers stay unloaded.
foreach round {1 2} {
  if {![csvp_load_new_nets $block $names_before [csvp_signal_capacitance]]} {
    break
  }
  csvp_repair repair_design_helper
  csvp_repair repair_timing_helper
}
# The loads stand in for wires only until the route is extracted: the SDC
# that this stage writes, which the final report reads with the SPEF, must
# not add them again.
foreach net $::csvp_loaded_nets {
  set_load 0 $net
}

# Old cells of their old size stay where they are while the new and
# resized ones are legalized. A resized cell locked in place overlapped its
# neighbours: the fifth round's repair of the bank routed clean and then
# failed the placement check on 16 overlaps.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [regsub {_(R|L|SL)$} [lindex [dict get $before $name] 2] ""] eq
      [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, moved or resized cell go, and are routed again
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  # A swap to another threshold voltage of the same cell keeps its
  # footprint and pins, so its wires stand
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y old_master
    if {[list $x $y] eq [$inst getLocation] &&
        [regsub {_(R|L|SL)$} $old_master ""] eq [regsub {_(R|L|SL)$} [lindex $now 2] ""]} {
      continue
    }
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets of the cells within reach of a changed cell, in 10 um bins
proc csvp_neighbour_nets {block changed reach} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set margin [expr {round($reach * $dbu)}]
  set bins [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
        dict lappend bins "$x $y" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
    if {![dict exists $bins $key]} {
      continue
    }
    foreach area [dict get $bins $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}

proc csvp_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# and the leaf nets that port registers left (port_registers.tcl)
foreach name $::csvp_port_aim_left {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
csvp_destroy_wires $touched
puts "ECO: [llength $changed] changed cells, [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed routing, with the flow's iteration limit (the third round's ECO
# ran without it, and its second attempt stopped after five iterations at
# 550 violations). It can stop with DRT-1231 on a pin of an untouched net
# whose wires block the access to it, so on a failure the wires of every
# net within reach of a changed cell are taken up as well, wider each time.
# Pins that the router's log names as without access point (DRT-1231)
proc csvp_pins_without_access {} {
  set pins {}
  foreach log [glob -nocomplain $::env(LOG_DIR)/6_eco*.log] {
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

# The wires of every net on the instances of those pins
proc csvp_nets_of_pins {block pins} {
  set nets [dict create]
  foreach pin $pins {
    # The log writes the database's own name, brackets escaped
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      puts "ECO: no instance for $pin"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set attempt 0
set cleared {}
foreach reach {0 0 0 2 6} {
  if {$attempt > 0} {
    # First the nets of the pins the router could not reach, as in the
    # fourth round's bank (pass_rank[21]/D, on a net the repair had not
    # touched); then every net within reach of a changed cell
    set pins [lmap pin [csvp_pins_without_access] {expr {$pin in $cleared ? [continue] : $pin}}]
    if {$reach == 0 && [llength $pins]} {
      set around [csvp_nets_of_pins $block $pins]
      lappend cleared {*}$pins
      csvp_destroy_wires $around
      puts "ECO: routing again with the [dict size $around] nets of [join $pins {, }]"
    } elseif {$reach > 0} {
      set around [csvp_neighbour_nets $block $changed $reach]
      csvp_destroy_wires $around
      puts "ECO: routing again with [dict size $around] nets within $reach um of a changed cell"
    } else {
      continue
    }
  }
  incr attempt
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
                       -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
  if {!$failed} {
    break
  }
  puts "ECO: detailed routing attempt $attempt failed: $message"
  if {$reach == 6} {
    error "ECO: detailed routing failed after $attempt attempts: $message"
  }
}

# Fill, supplies and the result in place of the routed database
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The SDC so written holds a 'set_load 0' for each net that had a wire
# load, and a load set on a net takes the place of its parasitics in every
# session that reads the file, so the final report and the next repair pass
# would time those nets with no wire: on this round's bank the final report
# read +96.1 ps through the repair's 44-load net wire10726, which sign-off
# and the same session without those lines read at -27.4 ps (run record
# "Eighth back-end round"). The lines go; the committed SDC sets loads on
# ports alone.
proc csvp_drop_net_loads {path expected} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_load\s.*\[get_nets } $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != $expected} {
    error "ECO: $dropped net loads in $path, where $expected nets were loaded"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "ECO: $dropped net loads taken out of [file tail $path]"
}
csvp_drop_net_loads $::env(RESULTS_DIR)/6_1_fill.sdc [llength $::csvp_loaded_nets]

