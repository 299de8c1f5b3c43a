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
# round"). The tap is taken from the ungated tree where its arrival is
# closest to the registers' mean less the trunk and the buffer
# (CSVP_MACRO_CLOCK_PATH), so the register files are clocked at about the
# registers' mean.
set clock_path $::env(CSVP_MACRO_CLOCK_PATH)
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set count 0
set trunks [dict create]
foreach entry $::csvp_macro_clock_pins {
  lassign $entry iterm root
  if {![dict exists $means $root]} {
    error "clock tree: no clock with its source on $root"
  }
  set target [expr {[dict get $means $root] - $clock_path}]
  set best ""
  foreach tap [csvp_taps [$block findNet $root]] {
    lassign $tap net arrival
    set distance [expr {abs($arrival - $target)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $arrival]
    }
  }
  if {$best eq ""} {
    error "clock tree: no tree buffer below $root"
  }
  lassign $best distance parent arrival
  set key [$parent getName]
  if {![dict exists $trunks $key]} {
    set trunk [odb::dbInst_create $block $master "csvp_macro_clock_trunk_[dict size $trunks]"]
    set trunk_net [odb::dbNet_create $block "csvp_macro_trunk_[dict size $trunks]"]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $parent
    [$trunk findITerm Y] connect $trunk_net
    set driver_xy ""
    foreach pin [$parent getITerms] {
      if {[$pin isOutputSignal]} {
        set driver_xy [csvp_center $pin]
      }
    }
    if {$driver_xy eq ""} {
      error "clock tree: tap [$parent getName] has no driver"
    }
    $trunk setLocation {*}$driver_xy
    $trunk setPlacementStatus PLACED
    dict set trunks $key $trunk_net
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
  puts [format "Clock tree: %s/%s on %s (%.1f ps, register mean %.1f ps) by %s" \
          [$inst getName] [[$iterm getMTerm] getName] $key $arrival \
          [dict get $means $root] [$buffer getName]]
  incr count
}
puts "Clock tree: $count register-file clock buffers on [dict size $trunks] trunk buffers"

set result [catch {detailed_placement} message]
if {$result} {
  error "Detailed placement failed after the register files' clock buffers: $message"
}
estimate_parasitics -placement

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
