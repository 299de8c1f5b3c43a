# Port registers moved toward their clock's mean arrival

# Registers with a timing path from an input port or to an output port, as
# in the function mode: clock ports and the ports that the mode holds by case
# analysis (CSVP_PORT_AIM_CONSTANT, scan_en in the levels' constraints),
# which reach every scan flop, are left out
proc csvp_port_registers {} {
  set constant {}
  if {[info exists ::env(CSVP_PORT_AIM_CONSTANT)]} {
    set constant $::env(CSVP_PORT_AIM_CONSTANT)
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set found [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources || [get_full_name $port] in $constant} {
      continue
    }
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} {
        dict set found [get_full_name $cell] $cell
      }
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} {
        dict set found [get_full_name $cell] $cell
      }
    }
  }
  return $found
}

# A port register whose slow-corner arrival lies over CSVP_PORT_AIM_TOLERANCE
# ps from its clock's mean moves, with the others of its leaf, to a new tree
# buffer at their centre fed from a better tap. The port budgets count from
# that mean, and sign-off holds every register on a port path within 5% of
# the period of it (44.45 ps at 889 ps, 'signoff help timing', check clocks).
# On the fifth round's routed bank, reset and ten registers of
# u_drain.fetch_meta[0] sat on one leaf behind four delay buffers of the tree
# builder, 92 to 94 ps after the mean, and u_output.entry_valid[2] 53 ps after
# it (run record "Fifth back-end round"). The procs of clock_leaves.tcl must
# be sourced first, and the tree's nets must be free of dont_touch.
proc csvp_aim_port_registers {} {
  if {![info exists ::env(CSVP_PORT_AIM_TOLERANCE)] || $::env(CSVP_PORT_AIM_TOLERANCE) eq ""} {
    return 0
  }
  if {[info exists ::env(CSVP_PORT_AIM_STEP)] && $::env(CSVP_PORT_AIM_STEP) ne ""} {
    return [csvp_aim_port_chains]
  }
  set tolerance $::env(CSVP_PORT_AIM_TOLERANCE)
  # The new buffer's delay, ps
  set buffer_delay 30
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $::env(CSVP_LEAF_GROUP_SPAN) * $dbu}]
  set master [csvp_clock_master]

  # Mean arrival of all registers, per clock
  set means [dict create]
  foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend times $arrival
      }
    }
    if {[llength $times]} {
      dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }

  # Port registers off the mean, grouped by their leaf net
  set groups [dict create]
  set count 0
  dict for {name cell} [csvp_port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || ![dict exists $means [get_name [lindex $clocks 0]]]} {
      continue
    }
    set mean [dict get $means [get_name [lindex $clocks 0]]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival - $mean) <= $tolerance} {
      continue
    }
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [$net getName] [list $iterm $arrival $mean]
  }
  puts "Port registers: $count over $tolerance ps from their clock's mean, on [dict size $groups] leaf nets"

  set ::csvp_port_aim_left {}
  set moved 0
  set index 0
  dict for {leaf members} $groups {
    set leaf_net [$block findNet $leaf]
    if {$leaf_net eq "NULL"} {
      set leaf_net [[lindex $members 0 0] getNet]
    }
    # The root above the leaf, through tree buffers only
    set net $leaf_net
    while {1} {
      set driver [csvp_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input eq "NULL"} {
        break
      }
      set net $input
    }
    set root $net
    # Taps: tree buffers' outputs under the root
    set taps {}
    set queue [list $root]
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} {
          continue
        }
        lappend taps [list [$output getNet] [csvp_pin_arrival $output] {*}[csvp_iterm_xy $output]]
        lappend queue [$output getNet]
      }
    }
    # The group's centre, offset and aim
    set xs {}
    set ys {}
    set offsets {}
    foreach member $members {
      lassign $member iterm arrival mean
      lassign [csvp_iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend offsets [expr {$arrival - $mean}]
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
    set want [expr {[lindex $members 0 2] - $buffer_delay}]
    # Taps within reach first; where there is none, within three times the
    # reach: on the seventh round's top, registers of u_port_stage near the
    # die's edge sat 80 ps after the mean with no tree buffer within 50 um
    # (probe of the repair on that top's routed database)
    set best ""
    foreach limit [list $reach [expr {3 * $reach}]] {
      foreach tap $taps {
        lassign $tap tap_net arrival tx ty
        if {$tap_net eq $leaf_net} {
          continue
        }
        set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
        if {$distance > $limit} {
          continue
        }
        set error [expr {abs($arrival - $want)}]
        set key [expr {$error <= $tolerance / 2.0 ? $distance : 1e12 + $error}]
        if {$best eq "" || $key < [lindex $best 0]} {
          set best [list $key $tap_net $arrival $error]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "Port registers: %d on %s, %.1f ps off the mean, no tap within reach" \
              [llength $members] $leaf $offset]
      continue
    }
    lassign $best key tap_net arrival error
    if {$error >= abs($offset) - $tolerance / 2.0} {
      puts [format "Port registers: %d on %s, %.1f ps off the mean, no better tap" \
              [llength $members] $leaf $offset]
      continue
    }
    while {[$block findInst "csvp_port_aim_buffer_$index"] ne "NULL" ||
           [$block findNet "csvp_port_aim_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "csvp_port_aim_buffer_$index"]
    set new [odb::dbNet_create $block "csvp_port_aim_net_$index"]
    $new setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $new
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $new
    }
    # The old leaf keeps wires to the pins it lost: the repair routes it again
    lappend ::csvp_port_aim_left [$leaf_net getName]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    # Tree buffers left driving nothing go, up the chain
    set net $leaf_net
    while {1} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      set driver [csvp_driver $net]
      if {$loads || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input eq "NULL"} {
        break
      }
      set net $input
    }
    puts [format "Port registers: %d on %s, %.1f ps off the mean, moved to %s (%.1f ps, aim %.1f)" \
            [llength $members] $leaf $offset [$tap_net getName] $arrival $want]
    incr moved [llength $members]
    incr index
  }
  puts "Port registers: $moved moved to another tap"
  return $moved
}

# The chain aim (CSVP_PORT_AIM_STEP set, in um). The single buffer above
# counts 30 ps for itself and nothing for its wire from the tap, which on
# the ninth round's top ran up to 127 um (31.8 ps in that round's SPEF,
# from wire7432 to csvp_port_aim_buffer_7), and it may take a tap as late
# as the mean less 30 ps. In both of that round's passes the registers of
# u_port_stage in the die's east channel, 250 um from the tree's trunk,
# came out 33 to 157 ps after the mean (run record "Ninth back-end
# round"). Here each group gets a chain of tree buffers from its tap, and
# the best few candidates are built and timed with their wires.

# Resistance (kohm) and capacitance (fF) per um of the clock wire layer
proc csvp_aim_wire_rc {} {
  set layer $::env(CSVP_CLOCK_WIRE_LAYER)
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $handle]
  close $handle
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
    error "port registers: no resistance and capacitance of $layer in the platform's RC settings"
  }
  if {[info exists ::csvp_aim_cap_scale]} {
    set c [expr {$c * $::csvp_aim_cap_scale}]
  }
  return [list $r $c]
}

# Scale of the wire capacitance a um, from the chain nets that an earlier
# pass routed: their wire capacitance in the level's final SPEF over the
# model's, summed over the nets with one load. The platform's figure is
# for a wire between neighbours at the least spacing, and the routed chains
# carry far less. This round's first top pass built a chain of four BUFx12
# from clknet_0_core_clk_regs, timed 3.0 ps before the mean, whose 91 um
# nets then extracted 6.8 fF against 16.5 fF modelled, so that the routed
# chain clocked u_port_stage.core_port_open[0] and [1] 49.3 ps before the
# mean at the slow corner. Rebuilt on that pass's database and timed again,
# the same chain came to 550.3 ps at the pins unscaled and 496.7 ps scaled
# by 0.416, against 503.3 ps extracted (run record "Drain and M7 grid
# round"). A session with no routed chain keeps the platform's figure.
# The SPEF is read as text: a repair session that asked the timer for
# these nets' wire capacitance aborted at its next timing update, on a
# reference pin of the port budgets (ORD-2018, that round's second top
# pass), where the same query in a session that had timed first did not.
proc csvp_aim_calibrate_cap {} {
  unset -nocomplain ::csvp_aim_cap_scale
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    puts "Port registers: no final SPEF, wire capacitance as the platform gives it"
    return
  }
  # Total capacitance of each chain net, in fF
  set scale 1.0
  set names [dict create]
  set totals [dict create]
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1e3 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^(\*\d+)\s+(csvp_port_aim_net_\d+)$} $line -> key name]} {
      dict set names $key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
      if {[dict exists $names $key]} {
        dict set totals [dict get $names $key] [expr {$total * $scale}]
      } elseif {[string match csvp_port_aim_net_* $key]} {
        dict set totals $key [expr {$total * $scale}]
      }
    }
  }
  close $handle

  lassign [csvp_aim_wire_rc] r c
  set detour $::env(CSVP_PORT_AIM_DETOUR)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set modeled 0.0
  set extracted 0.0
  set count 0
  dict for {name wire} $totals {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [csvp_driver $net]
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    lassign [csvp_iterm_xy $driver] dx dy
    lassign [csvp_iterm_xy $load] lx ly
    set length [expr {$detour * (abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
    if {$length < 10.0 || $wire <= 0.0} {
      continue
    }
    set modeled [expr {$modeled + $c * $length}]
    set extracted [expr {$extracted + $wire}]
    incr count
  }
  if {$count} {
    set ::csvp_aim_cap_scale [expr {$extracted / $modeled}]
    puts [format "Port registers: wire capacitance scaled by %.3f from %d routed chain nets (%.1f fF extracted, %.1f fF modelled)" \
            $::csvp_aim_cap_scale $count $extracted $modeled]
  } else {
    puts "Port registers: no routed chain net, wire capacitance as the platform gives it"
  }
}

# A point moved out of every hardened block (with a margin of 1.5 um) and
# into the core, in database units
proc csvp_aim_legal_point {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.5 * $dbu)}]
  set core [$block getCoreArea]
  if {![info exists ::csvp_aim_blocks]} {
    set ::csvp_aim_blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::csvp_aim_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::csvp_aim_blocks {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $margin}]
      set y0 [expr {$y0 - $margin}]
      set x1 [expr {$x1 + $margin}]
      set y1 [expr {$y1 + $margin}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set choices {}
      if {$x0 > [$core xMin]} { lappend choices [list [expr {$x - $x0}] $x0 $y] }
      if {$x1 < [$core xMax]} { lappend choices [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 > [$core yMin]} { lappend choices [list [expr {$y - $y0}] $x $y0] }
      if {$y1 < [$core yMax]} { lappend choices [list [expr {$y1 - $y}] $x $y1] }
      lassign [lindex [lsort -real -index 0 $choices] 0] - x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# The group's centre moved 6 um along the row, or across it, away from
# any other tree buffer within 6 um: on the ninth round's top, the chain's
# buffer beside the leaf buffer clkbuf_leaf_49_core_clk_regs in the east
# channel dropped VDD by 2.12%, where that channel's cells read 1.5%
# (make top-ir on that round's top)
proc csvp_aim_clear_point {block leaf_net x y} {
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {6 * $dbu}]
  set near {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" ||
        [$output getNet] eq $leaf_net} {
      continue
    }
    lassign [$inst getLocation] bx by
    if {abs($bx - $x) < $clear && abs($by - $y) < $clear} {
      lappend near [list $bx $by]
    }
  }
  if {![llength $near]} {
    return [list $x $y]
  }
  foreach shift [list [list 0 $clear] [list 0 -$clear] [list $clear 0] [list -$clear 0]] {
    lassign $shift sx sy
    lassign [csvp_aim_legal_point $block [expr {$x + $sx}] [expr {$y + $sy}]] px py
    set ok 1
    foreach point $near {
      lassign $point bx by
      if {abs($bx - $px) < $clear && abs($by - $py) < $clear} {
        set ok 0
      }
    }
    if {$ok} {
      return [list $px $py]
    }
  }
  return [list $x $y]
}

# Points of a chain from the tap (tx, ty) to the centre (cx, cy), database
# units: the first beside the tap, the last at the centre, at most step
# um apart along the L-shaped path whose corner lies outside the blocks
proc csvp_aim_chain_points {block tx ty cx cy step} {
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach corner [list [list $cx $ty] [list $tx $cy]] {
    lassign $corner kx ky
    set legs [list [list $tx $ty $kx $ky] [list $kx $ky $cx $cy]]
    set length [expr {abs($cx - $tx) + abs($cy - $ty)}]
    set count [expr {max(1, int(ceil($length / ($step * double($dbu)))))}]
    set points [list [csvp_aim_legal_point $block $tx $ty]]
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$length * $k / double($count)}]
      set first [expr {abs($kx - $tx) + abs($ky - $ty)}]
      if {$along <= $first} {
        set f [expr {$first > 0 ? $along / double($first) : 0}]
        set px [expr {$tx + ($kx - $tx) * $f}]
        set py [expr {$ty + ($ky - $ty) * $f}]
      } else {
        set second [expr {$length - $first}]
        set f [expr {$second > 0 ? ($along - $first) / double($second) : 0}]
        set px [expr {$kx + ($cx - $kx) * $f}]
        set py [expr {$ky + ($cy - $ky) * $f}]
      }
      lappend points [csvp_aim_legal_point $block $px $py]
    }
    # Path length after the moves out of the blocks
    set total 0
    for {set k 1} {$k < [llength $points]} {incr k} {
      lassign [lindex $points [expr {$k - 1}]] ax ay
      lassign [lindex $points $k] bx by
      set total [expr {$total + abs($bx - $ax) + abs($by - $ay)}]
    }
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total $points]
    }
  }
  return [lindex $best 1]
}

# Clock pin capacitance (fF) of an instance terminal at the slow corner,
# from its library pin; 1 fF where the library gives none
proc csvp_aim_pin_cap {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin ne ""} {
    set lib_pin [get_lib_pins -quiet [get_property [get_cells [[$iterm getInst] getName]] ref_name]/[[$iterm getMTerm] getName]]
    if {$lib_pin ne ""} {
      set cap [get_property [lindex $lib_pin 0] capacitance]
      if {[string is double -strict $cap] && $cap > 0} {
        return $cap
      }
    }
  }
  return 1.0
}

# Gives a new net its wire as a pi model at its driver and an Elmore delay
# to each load: per load, the Manhattan length from the driver times the
# detour, on the clock wire layer; the net's wire is the sum of those
# lengths beyond the first load's, as a star from the driver would be, or
# the half perimeter where that is longer
proc csvp_aim_model_net {net} {
  lassign [csvp_aim_wire_rc] r c
  set detour $::env(CSVP_PORT_AIM_DETOUR)
  set block [$net getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set driver [csvp_driver $net]
  if {$driver eq ""} {
    return
  }
  lassign [csvp_iterm_xy $driver] dx dy
  set loads {}
  set xs [list $dx]
  set ys [list $dy]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [csvp_iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend loads [list $iterm [expr {$detour * (abs($x - $dx) + abs($y - $dy)) / $dbu}] [csvp_aim_pin_cap $iterm]]
  }
  if {![llength $loads]} {
    return
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {$detour * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set lengths [lsort -real [lmap load $loads {lindex $load 1}]]
  set star [expr {[lindex $lengths end] + 0.5 * ([tcl::mathop::+ 0 {*}$lengths] - [lindex $lengths end])}]
  set wire [expr {max($hpwl, $star)}]
  set cw [expr {$c * $wire}]
  set rw [expr {$r * [lindex $lengths end]}]
  set drvr [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  # A uniform line's pi model (O'Brien and Savarino): C/6 at the driver,
  # 12R/25, 5C/6 beyond
  sta::set_pi_model $drvr [expr {max($cw / 6.0, 1e-4)}] [expr {max(12.0 * $rw / 25.0, 1e-6)}] [expr {max(5.0 * $cw / 6.0, 1e-4)}]
  foreach load $loads {
    lassign $load iterm length cap
    # The wire to this load, and the share of the net's other wire that
    # hangs on the common trunk, as half
    set rl [expr {$r * $length}]
    set elmore [expr {$rl * (0.5 * $c * $length + $cap) + 0.5 * $rl * max(0.0, $cw - $c * $length) / max(1, [llength $loads])}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    sta::set_elmore $drvr $pin [expr {max($elmore, 1e-4)}]
  }
  dict set ::csvp_modeled_names [$net getName] 1
}

# Creates the chain at the points, fed from tap_net, and returns its
# instances and nets; the last net has no loads yet
proc csvp_aim_build_chain {block master tap_net points} {
  set ::csvp_aim_index $::csvp_aim_floor
  set insts {}
  set nets {}
  set input $tap_net
  foreach point $points {
    set index $::csvp_aim_index
    while {[$block findInst "csvp_port_aim_buffer_$index"] ne "NULL" ||
           [$block findNet "csvp_port_aim_net_$index"] ne "NULL"} {
      incr index
    }
    set ::csvp_aim_index [expr {$index + 1}]
    set buffer [odb::dbInst_create $block $master "csvp_port_aim_buffer_$index"]
    set net [odb::dbNet_create $block "csvp_port_aim_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lassign $point x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    lappend nets $net
    set input $net
  }
  return [list $insts $nets]
}

proc csvp_aim_destroy_chain {chain} {
  lassign $chain insts nets
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    dict unset ::csvp_modeled_names [$net getName]
    odb::dbNet_destroy $net
  }
}

# Times a chain for a group: models every net but the last as built, the
# last with the group's pins as its loads by a pi model alone, and returns
# the mean arrival (slow corner, rising) at the group's pins
proc csvp_aim_time_chain {chain members} {
  lassign [csvp_aim_wire_rc] r c
  set detour $::env(CSVP_PORT_AIM_DETOUR)
  lassign $chain insts nets
  foreach net [lrange $nets 0 end-1] {
    csvp_aim_model_net $net
  }
  set last [lindex $insts end]
  set dbu [expr {double([[$last getBlock] getDbUnitsPerMicron])}]
  lassign [csvp_iterm_xy [$last findITerm Y]] dx dy
  set lengths {}
  set caps 0
  set elmores {}
  foreach member $members {
    set iterm [lindex $member 0]
    lassign [csvp_iterm_xy $iterm] x y
    set length [expr {$detour * (abs($x - $dx) + abs($y - $dy)) / $dbu}]
    lappend lengths $length
    set cap [csvp_aim_pin_cap $iterm]
    set caps [expr {$caps + $cap}]
    lappend elmores [expr {$r * $length * (0.5 * $c * $length + $cap)}]
  }
  set wire [tcl::mathop::+ 0 {*}$lengths]
  set cw [expr {$c * $wire}]
  set drvr [get_pins [$last getName]/Y]
  sta::set_pi_model $drvr [expr {max($cw / 6.0, 1e-4)}] [expr {max(12.0 * $r * [tcl::mathfunc::max {*}$lengths] / 25.0, 1e-6)}] [expr {5.0 * $cw / 6.0 + $caps}]
  set arrival [get_property $drvr arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return ""
  }
  return [expr {$arrival + [tcl::mathop::+ 0 {*}$elmores] / double([llength $elmores])}]
}

proc csvp_aim_port_chains {} {
  set tolerance $::env(CSVP_PORT_AIM_TOLERANCE)
  set step $::env(CSVP_PORT_AIM_STEP)
  set buffer_delay 27
  set tried $::env(CSVP_PORT_AIM_TRIED)
  csvp_aim_calibrate_cap
  lassign [csvp_aim_wire_rc] r c
  set detour $::env(CSVP_PORT_AIM_DETOUR)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set master [csvp_clock_master]
  if {![info exists ::csvp_modeled_names]} {
    set ::csvp_modeled_names [dict create]
  }
  # New buffers and nets are numbered above every existing one, since a
  # name that an earlier pass used and this one frees would be taken for an
  # old cell by the repair, which holds old cells in place while the new
  # ones are legalized (eight of this aim's first buffers were left off the
  # sites so: the tenth round's first top pass)
  set ::csvp_aim_floor 0
  foreach inst [$block getInsts] {
    if {[regexp {^csvp_port_aim_buffer_(\d+)$} [$inst getName] -> number]} {
      set ::csvp_aim_floor [expr {max($::csvp_aim_floor, $number + 1)}]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^csvp_port_aim_net_(\d+)$} [$net getName] -> number]} {
      set ::csvp_aim_floor [expr {max($::csvp_aim_floor, $number + 1)}]
    }
  }

  # Mean arrival of all registers, per clock
  set means [dict create]
  foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend times $arrival
      }
    }
    if {[llength $times]} {
      dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }

  # Port registers off the mean, grouped by their leaf net
  set groups [dict create]
  set count 0
  dict for {name cell} [csvp_port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || ![dict exists $means [get_name [lindex $clocks 0]]]} {
      continue
    }
    set mean [dict get $means [get_name [lindex $clocks 0]]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival - $mean) <= $tolerance} {
      continue
    }
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [$net getName] [list $iterm $arrival $mean]
  }
  puts "Port registers: $count over $tolerance ps from their clock's mean, on [dict size $groups] leaf nets"
  # Farthest off first
  set order {}
  dict for {leaf members} $groups {
    set offsets [lmap member $members {expr {[lindex $member 1] - [lindex $member 2]}}]
    lappend order [list $leaf [expr {abs([tcl::mathop::+ {*}$offsets] / double([llength $offsets]))}]]
  }
  set order [lmap entry [lsort -real -decreasing -index 1 $order] {lindex $entry 0}]

  set ::csvp_port_aim_left {}
  set moved 0
  foreach leaf $order {
    set members [dict get $groups $leaf]
    set leaf_net [$block findNet $leaf]
    if {$leaf_net eq "NULL"} {
      set leaf_net [[lindex $members 0 0] getNet]
    }
    set mean [lindex $members 0 2]
    # The root above the leaf, through tree buffers only
    set net $leaf_net
    while {1} {
      set driver [csvp_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input eq "NULL"} {
        break
      }
      set net $input
    }
    set root $net
    # The group's centre and offset
    set xs {}
    set ys {}
    set offsets {}
    foreach member $members {
      lassign $member iterm arrival
      lassign [csvp_iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend offsets [expr {$arrival - $mean}]
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
    lassign [csvp_aim_clear_point $block $leaf_net $cx $cy] cx cy
    # Taps: tree buffers' outputs under the root, but not the group's own
    # leaf, nor the nets below it
    set taps {}
    set queue [list $root]
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [$output getNet] eq $leaf_net} {
          continue
        }
        set arrival [csvp_pin_arrival $output]
        if {$arrival eq "" || $arrival eq "INF"} {
          continue
        }
        lappend taps [list [$output getNet] $arrival {*}[csvp_iterm_xy $output]]
        lappend queue [$output getNet]
      }
    }
    # and the root itself, below its gate. In the closure run's bank the
    # register g_memory[0].mask[2] hung 66.9 ps after the mean under its
    # write gate, whose first tree buffer was already 31 ps late, and no
    # chain from a buffer under the gate came nearer than 63.5 ps.
    set root_driver [csvp_driver $root]
    if {$root ne $leaf_net && $root_driver ne ""} {
      set arrival [csvp_pin_arrival $root_driver]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend taps [list $root $arrival {*}[csvp_iterm_xy $root_driver]]
      }
    }
    # Estimates: a buffer's delay at each point, and each segment's Elmore
    # delay from the tap
    # A tap within one step of the centre may also feed a single buffer at
    # the centre, as the single-buffer aim did, now timed with its wire
    set estimates {}
    foreach tap $taps {
      lassign $tap tap_net arrival tx ty
      set shapes [list [csvp_aim_chain_points $block $tx $ty $cx $cy $step]]
      if {abs($cx - $tx) + abs($cy - $ty) <= $step * $dbu} {
        lappend shapes [list [list $cx $cy]]
      }
      foreach points $shapes {
        set estimate $arrival
        set px $tx
        set py $ty
        foreach point $points {
          lassign $point x y
          set length [expr {$detour * (abs($x - $px) + abs($y - $py)) / $dbu}]
          set estimate [expr {$estimate + $buffer_delay + $r * $length * 0.5 * $c * $length}]
          set px $x
          set py $y
        }
        lappend estimates [list $tap $points $estimate]
      }
    }
    # The best few built and timed; then the estimates corrected by the
    # mean difference a buffer between timed and estimated chains, and the
    # best few of those not yet timed (in the ninth round's top, the
    # estimate came out 5 to 12 ps a buffer early)
    set best ""
    set timed_taps [dict create]
    set bias 0.0
    foreach round {1 2} {
      set ranked [lsort -real -index 0 [lmap entry $estimates {
        lassign $entry tap points estimate
        if {[dict exists $timed_taps "[[lindex $tap 0] getName] [llength $points]"]} {
          continue
        }
        list [expr {abs($estimate + $bias * [llength $points] - $mean)}] {*}$entry
      }]]
      set differences {}
      foreach entry [lrange $ranked 0 [expr {$tried - 1}]] {
        lassign $entry - tap points estimate
        set tap_net [lindex $tap 0]
        dict set timed_taps "[$tap_net getName] [llength $points]" 1
        set chain [csvp_aim_build_chain $block $master $tap_net $points]
        set timed [csvp_aim_time_chain $chain $members]
        csvp_aim_destroy_chain $chain
        if {$timed eq ""} {
          continue
        }
        lappend differences [expr {($timed - $estimate) / double([llength $points])}]
        set error [expr {abs($timed - $mean)}]
        puts [format "Port registers: %s, tap %s (%.1f ps), %d buffers, estimate %.1f, timed %.1f" \
                $leaf [$tap_net getName] [lindex $tap 1] [llength $points] \
                [expr {$estimate + $bias * [llength $points]}] $timed]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $tap $points $timed]
        }
      }
      if {![llength $differences] || ($best ne "" && [lindex $best 0] <= $tolerance / 4.0)} {
        break
      }
      set bias [expr {[tcl::mathop::+ {*}$differences] / double([llength $differences])}]
    }
    if {$best eq ""} {
      puts [format "Port registers: %d on %s, %.1f ps off the mean, no tap" [llength $members] $leaf $offset]
      continue
    }
    lassign $best error tap points timed
    if {$error >= abs($offset) - $tolerance / 2.0} {
      puts [format "Port registers: %d on %s, %.1f ps off the mean, no better tap (best %.1f)" \
              [llength $members] $leaf $offset [expr {$timed - $mean}]]
      continue
    }
    set tap_net [lindex $tap 0]
    set chain [csvp_aim_build_chain $block $master $tap_net $points]
    lassign $chain insts nets
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect [lindex $nets end]
    }
    # The models stay on the new nets for the repair that follows, since
    # the SPEF has none of them
    foreach net $nets {
      csvp_aim_model_net $net
    }
    # The old leaf keeps wires to the pins it lost: the repair routes it again
    lappend ::csvp_port_aim_left [$leaf_net getName]
    # Tree buffers left driving nothing go, up the chain
    set net $leaf_net
    while {1} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      set driver [csvp_driver $net]
      if {$loads || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      dict unset ::csvp_modeled_names [$net getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input eq "NULL"} {
        break
      }
      set net $input
    }
    set arrivals [lmap member $members {
      get_property [get_pins [[[lindex $member 0] getInst] getName]/CLK] arrival_max_rise
    }]
    puts [format "Port registers: %d on %s, %.1f ps off the mean, moved to a chain of %d from %s (%.1f ps): timed %.1f, %.1f to %.1f at the pins" \
            [llength $members] $leaf $offset [llength $points] [$tap_net getName] [lindex $tap 1] \
            [expr {$timed - $mean}] [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
    incr moved [llength $members]
  }
  puts "Port registers: $moved moved to a chain"
  return $moved
}
