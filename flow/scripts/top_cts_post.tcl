# Partitions onto the register tree near their clock pins, then repair with the tree's port budgets
#
# cts_pre.tcl has taken the partitions' clock pins off their nets. Each pin
# gets a buffer of its own beside it, fed from the ungated tree, so that the
# partition's registers are clocked at the top's mean arrival: the target at
# the pin is the registers' mean less the insertion delay in the partition's
# slow view (none in a placed view). A tap chosen by arrival alone can lie
# across the die, and the wire to it made a partition 40 to 135 ps late, so
# each tap is judged by its arrival plus the buffer and the wire from the
# tap net's nearest pin, at about 0.5 ps/um for a BUFx12 on M5.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets below a root that a chain of tree buffers drives, with no clock gate
# in between, and the slow-corner arrival at each net's driver
proc csvp_top_taps {root} {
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
      set next [[$inst findITerm Y] getNet]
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

# Insertion delay of a clock pin in the partition's slow view, 0 if the view
# has an ideal clock
proc csvp_view_insertion {master pin_name} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match "*/${master}_*" $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      error "clock tree: no pin $pin_name in $file"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$end < 0 ? [string length $text] : $end}]]
    if {[regexp {max_clock_tree_path[^v]*values\("([-0-9.eE+]+)} $body -> value]} {
      return $value
    }
    return 0.0
  }
  error "clock tree: no slow view of $master"
}

# Manhattan distance from a point to the nearest pin of a net
proc csvp_net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc csvp_top_center {iterm} {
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

set dbu [$block getDbUnitsPerMicron]
set buffer_delay 30
set wire_delay 0.5
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Taps of the tree as built, before any partition buffer joins it
set taps_of [dict create]
foreach entry $::csvp_macro_clock_pins {
  set root [lindex $entry 1]
  if {![dict exists $taps_of $root]} {
    dict set taps_of $root [csvp_top_taps [$block findNet $root]]
  }
}

set count 0
set hookups {}
foreach entry $::csvp_macro_clock_pins {
  lassign $entry iterm root
  if {![dict exists $means $root]} {
    error "clock tree: no clock with its source on $root"
  }
  set lead [csvp_view_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
  set target [expr {[dict get $means $root] - $lead}]
  lassign [csvp_top_center $iterm] pin_x pin_y
  set taps [dict get $taps_of $root]
  if {![llength $taps]} {
    error "clock tree: no tree buffer below $root"
  }

  set best ""
  foreach tap $taps {
    lassign $tap net arrival
    set distance [csvp_net_distance $net $pin_x $pin_y]
    set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance / $dbu}]
    set cost [expr {abs($estimate - $target)}]
    if {$best eq "" || $cost < [lindex $best 3]} {
      set best [list $distance $net $arrival $cost]
    }
  }
  lassign $best distance parent arrival
  lappend hookups [list $iterm $root $target $count]

  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $master "csvp_macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "csvp_macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s/%s on %s (%.1f ps, %.1f um away, register mean %.1f ps, insertion %.1f ps) by %s" \
          [$inst getName] [[$iterm getMTerm] getName] [$parent getName] $arrival \
          [expr {$distance / double($dbu)}] [dict get $means $root] $lead \
          [$buffer getName]]
  incr count
}

set result [catch {detailed_placement} message]
if {$result} {
  error "Detailed placement failed after the partitions' clock buffers: $message"
}
estimate_parasitics -placement

# One correction: a pin more than 10 ps off its target moves to the tap that
# the estimate puts nearest the target less that error. The estimate misses
# most where the tap's driver is already heavily loaded.
set moved 0
foreach hookup $hookups {
  lassign $hookup iterm root target index
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set error [expr {[get_property $pin arrival_max_rise] - $target}]
  if {abs($error) <= 10} {
    continue
  }
  set buffer [$block findInst "csvp_macro_clock_buffer_$index"]
  lassign [$buffer getLocation] buffer_x buffer_y
  set best ""
  foreach tap [dict get $taps_of $root] {
    lassign $tap net arrival
    set distance [csvp_net_distance $net $buffer_x $buffer_y]
    set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance / $dbu}]
    set cost [expr {abs($estimate - ($target - $error))}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $net $arrival $cost $distance]
    }
  }
  lassign $best parent arrival cost distance
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $parent
  puts [format "Clock tree: %s %.1f ps off its target, moved to %s (%.1f ps, %.1f um away)" \
          [get_full_name $pin] $error [$parent getName] $arrival [expr {$distance / double($dbu)}]]
  incr moved
}
if {$moved} {
  estimate_parasitics -placement
}

# Clock nets
# Every net of the built tree is marked dont_touch, so that repair after
# global routing cannot put buffers on a leaf net and clock its registers
# late.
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

set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)
repair_timing_helper

set result [catch {detailed_placement} message]
if {$result} {
  error "Detailed placement failed after the clock tree: $message"
}
check_placement -verbose
estimate_parasitics -placement

set ::csvp_report_stage 4_1_cts
source $::env(CSVP_STAGE_REPORT)
