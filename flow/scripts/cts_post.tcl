# Register files onto the register tree, then repair with the tree's port budgets
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets below a root that a chain of tree buffers drives, with no clock gate
# in between, and the slow-corner arrival at each net's driver
proc csvp_taps {root} {
  set taps {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend taps [list $next $arrival]
      lappend queue $next
    }
  }
  return $taps
}

proc csvp_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean slow-corner arrival at the registers of each clock
set means [dict create]
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend times $arrival
    }
  }
  foreach source [get_property $clock sources] {
    dict set means [get_full_name $source] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# Each register-file clock pin gets a buffer of its own beside the macro. The
# buffers that share a tap hang on one trunk buffer beside the tap's driver,
# so that the tap's own net keeps its length and load: in the fourth round
# eight of them on a tap's net brought it to 11 loads over 72 um, and a clock
# gate on it reached 135.8 ps of slew at TT (run record "Fourth back-end
# round"). Each pin takes the tap of the ungated tree whose arrival plus the
# estimated trunk and buffer is closest to the registers' mean.
proc csvp_driver_xy {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [csvp_center $pin]
    }
  }
  error "clock tree: tap [$net getName] has no driver"
}

proc csvp_distance {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
}

# A tap for each pin, {net arrival}, for a trunk and buffer of
# delay + per_um ps a um from the tap's driver to the pin
proc csvp_pick_taps {means delay per_um} {
  set block [ord::get_db_block]
  set picks {}
  foreach entry $::csvp_macro_clock_pins {
    lassign $entry iterm root
    set best ""
    foreach tap [csvp_taps [$block findNet $root]] {
      lassign $tap net arrival
      set estimate [expr {$arrival + $delay + $per_um * [csvp_distance [csvp_driver_xy $net] [csvp_center $iterm]]}]
      set distance [expr {abs($estimate - [dict get $means $root])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $arrival]
      }
    }
    if {$best eq ""} {
      error "clock tree: no tree buffer below $root"
    }
    lappend picks [lrange $best 1 2]
  }
  return $picks
}

proc csvp_macro_clocks {picks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set made [dict create insts {} nets {}]
  set trunks [dict create]
  set count 0
  foreach entry $::csvp_macro_clock_pins pick $picks {
    lassign $entry iterm root
    lassign $pick parent arrival
    set key [$parent getName]
    if {![dict exists $trunks $key]} {
      set trunk [odb::dbInst_create $block $master "csvp_macro_clock_trunk_[dict size $trunks]"]
      set trunk_net [odb::dbNet_create $block "csvp_macro_trunk_[dict size $trunks]"]
      $trunk_net setSigType CLOCK
      [$trunk findITerm A] connect $parent
      [$trunk findITerm Y] connect $trunk_net
      $trunk setLocation {*}[csvp_driver_xy $parent]
      $trunk setPlacementStatus PLACED
      dict set trunks $key $trunk_net
      dict lappend made insts $trunk
      dict lappend made nets $trunk_net
    }
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $master "csvp_macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "csvp_macro_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $trunks $key]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [csvp_center $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend made insts $buffer
    dict lappend made nets $net
    puts [format "Clock tree: %s/%s on %s (%.1f ps) by %s" \
            [$inst getName] [[$iterm getMTerm] getName] $key $arrival [$buffer getName]]
    incr count
  }
  puts "Clock tree: $count register-file clock buffers on [dict size $trunks] trunk buffers"
  return $made
}

# The trunk's delay grows with the distance from the tap's driver to the
# register file: with one fixed estimate (CSVP_MACRO_CLOCK_PATH) the release
# build of commit 0ad6551 clocked the bank's register files 5 to 35 ps after
# the registers' mean (trunk and buffer 145 to 175 ps), their 507 inputs
# missed hold by 44 ps on average, and the hold repair stopped at its buffer
# limit (RSZ-0060). So each built set is timed, the delay is fitted as a
# constant plus a term per um over every pin timed so far, and the taps are
# picked again while a pin is more than CSVP_MACRO_CLOCK_TOLERANCE off the
# mean, for CSVP_MACRO_CLOCK_ROUNDS sets at most. The best set is kept.
set delay $::env(CSVP_MACRO_CLOCK_PATH)
set per_um 0.0
set samples {}
set best ""
for {set round 1} {1} {incr round} {
  set picks [csvp_pick_taps $means $delay $per_um]
  set made [csvp_macro_clocks $picks]
  set result [catch {detailed_placement} message]
  if {$result} {
    error "Detailed placement failed after the register files' clock buffers: $message"
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach entry $::csvp_macro_clock_pins pick $picks {
    lassign $entry iterm root
    lassign $pick parent arrival
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set time [get_property $pin arrival_max_rise]
    set worst [expr {max($worst, abs($time - [dict get $means $root]))}]
    lappend samples [list [csvp_distance [csvp_driver_xy $parent] [csvp_center $iterm]] [expr {$time - $arrival}]]
  }
  puts [format "Clock tree: register files aimed in round %d, at most %.1f ps off the mean" $round $worst]
  if {$best eq "" || $worst < [lindex $best 0]} {
    set best [list $worst $picks $round]
  }
  set last [expr {$worst <= $::env(CSVP_MACRO_CLOCK_TOLERANCE) || $round == $::env(CSVP_MACRO_CLOCK_ROUNDS)}]
  if {$last && [lindex $best 2] == $round} {
    break
  }
  foreach entry $::csvp_macro_clock_pins {
    [lindex $entry 0] disconnect
  }
  foreach inst [dict get $made insts] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $made nets] {
    odb::dbNet_destroy $net
  }
  if {$last} {
    # the best set, built again
    csvp_macro_clocks [lindex $best 1]
    set result [catch {detailed_placement} message]
    if {$result} {
      error "Detailed placement failed after the register files' clock buffers: $message"
    }
    estimate_parasitics -placement
    puts "Clock tree: register files kept as aimed in round [lindex $best 2]"
    break
  }

  # least squares over every pin timed so far
  set count [llength $samples]
  set mean_distance [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 0}]] / $count}]
  set mean_delay [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 1}]] / $count}]
  set spread 0.0
  set product 0.0
  foreach sample $samples {
    lassign $sample distance time
    set spread [expr {$spread + ($distance - $mean_distance) ** 2}]
    set product [expr {$product + ($distance - $mean_distance) * ($time - $mean_delay)}]
  }
  set per_um [expr {$spread > $count ? max(0.0, $product / $spread) : 0.0}]
  set delay [expr {$mean_delay - $per_um * $mean_distance}]
  puts [format "Clock tree: trunk and buffer fitted at %.1f ps and %.3f ps a um" $delay $per_um]
}

# Clock gates clocked later, and spread leaf nets split (clock_leaves.tcl)
source $::env(CSVP_ROOT)/flow/scripts/clock_leaves.tcl
if {[csvp_delay_gates] + [csvp_split_leaves] > 0} {
  set result [catch {detailed_placement} message]
  if {$result} {
    error "Detailed placement failed after the clock tree's edits: $message"
  }
  estimate_parasitics -placement
}
# Clock gates whose registers came off their clock's mean, then the leaf
# split again for the tap nets that took their buffers
if {[csvp_aim_gates] > 0} {
  estimate_parasitics -placement
  csvp_split_leaves
  set result [catch {detailed_placement} message]
  if {$result} {
    error "Detailed placement failed after moving clock gates: $message"
  }
  estimate_parasitics -placement
}

# Clock nets
# Every net of the built tree is marked dont_touch, which the database keeps
# for the later stages and the ECO. Repair after global routing once put two
# buffers on a long leaf net, and the registers behind them were clocked
# over 100 ps after the mean.
proc csvp_clock_nets {root} {
  set nets [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [$block findNet [get_full_name $source]]
    if {$root eq "NULL"} {
      error "clock tree: no net on the clock source [get_full_name $source]"
    }
    lappend clock_nets {*}[csvp_clock_nets $root]
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
set loose 0
foreach pin [all_registers -clock_pins] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    incr loose
  }
}
puts "Clock tree: [llength $clock_nets] clock nets set dont_touch"
if {$loose} {
  error "clock tree: $loose register clock pins are on nets outside the traced tree"
}

foreach entry $::csvp_macro_clock_pins {
  lassign $entry iterm root
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "Clock tree: %s at %.1f ps, register mean %.1f ps (slow)" [get_full_name $pin] \
          [get_property $pin arrival_max_rise] [dict get $means $root]]
}

# Budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(CSVP_SDC)

# The floorplan stage's settings stamp holds HOLD_SLACK_MARGIN, so the back
# end's own margin is passed under its own name.
set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)
set hold_arguments {}
if {[info exists ::env(CSVP_HOLD_CELLS)] && $::env(CSVP_HOLD_CELLS) ne ""} {
  unset_dont_use $::env(CSVP_HOLD_CELLS)
}
if {[info exists ::env(CSVP_MAX_BUFFER_PERCENT)] && $::env(CSVP_MAX_BUFFER_PERCENT) ne ""} {
  lappend hold_arguments -max_buffer_percent $::env(CSVP_MAX_BUFFER_PERCENT)
}
repair_timing_helper {*}$hold_arguments

set result [catch {detailed_placement} message]
if {$result} {
  error "Detailed placement failed after the clock tree: $message"
}
check_placement -verbose
estimate_parasitics -placement

set ::csvp_report_stage 4_1_cts
source $::env(CSVP_STAGE_REPORT)
