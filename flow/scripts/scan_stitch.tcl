# Scan chains by location after global placement
source $::env(CSVP_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a pin, through clock gates, buffers and inverters
proc csvp_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [csvp_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan stitch: no clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $inst $x $y]
  }
}

# Each clock's flops are split into its chains along the edge that holds the
# scan ports. A chain runs out from the ports along one half of its strip and
# back along the other, in serpentine bands of 5.4 um, so that both its ends
# sit beside its ports and every link is short.
set band [expr {round(5.4 * $dbu)}]
set die [$block getDieArea]
set scan_pin [lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0]
set port_x [expr {([[$scan_pin getBBox] xMin] + [[$scan_pin getBBox] xMax]) / 2}]
set port_y [expr {([[$scan_pin getBBox] yMin] + [[$scan_pin getBBox] yMax]) / 2}]
if {$port_x <= [$die xMin] || $port_x >= [$die xMax]} {
  set across_edge x
} else {
  set across_edge y
}

# Distance from the ports' edge, and position along it
proc csvp_axes {x y} {
  upvar 1 across_edge across_edge port_x port_x port_y port_y
  if {$across_edge eq "x"} {
    return [list [expr {abs($x - $port_x)}] $y]
  }
  return [list [expr {abs($y - $port_y)}] $x]
}

proc csvp_bands {flops band reverse} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst depth along
    set bin [expr {$depth / $band}]
    lappend keyed [list $bin [expr {$bin % 2 ? -$along : $along}] $inst]
  }
  # Tcl's sort is stable, so the band, the first key, is sorted last
  set order {}
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {$reverse} {
    set sorted [lreverse $sorted]
  }
  foreach item $sorted {
    lappend order [lindex $item 2]
  }
  return $order
}

proc csvp_chain_order {flops band} {
  set by_along [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_along] / 2}]
  return [concat [csvp_bands [lrange $by_along 0 [expr {$half - 1}]] $band 0] \
            [csvp_bands [lrange $by_along $half end] $band 1]]
}

set chains_by_clock [dict create]
for {set chain 0} {$chain < [llength $csvp_scan_chains]} {incr chain} {
  dict lappend chains_by_clock [lindex $csvp_scan_chains $chain] $chain
}
dict for {clock flops} $by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan stitch: [llength $flops] scan flops on $clock, which has no chain"
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {clock chains} $chains_by_clock {
  if {![dict exists $by_clock $clock]} {
    error "scan stitch: chains [join $chains ,] on $clock, which clocks no scan flop"
  }
  set flops {}
  foreach flop [dict get $by_clock $clock] {
    lassign $flop inst x y
    lappend flops [list $inst {*}[csvp_axes $x $y]]
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $chains]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set order [csvp_chain_order [lrange $flops $first $last] $band]

    # The scan input gets a buffer of its own beside its port: the RTL
    # leaves the port unread, so the port buffering before placement passed
    # it by, and the third round's sign-off found scan_in[1] driving a flop
    # with no buffer.
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
      $in_port connect $in_net
    }
    if {[llength [$in_net getITerms]]} {
      error "scan stitch: scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
    }
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $previous
    set in_box [[lindex [$in_port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $in_buffer setLocation \
      [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$in_box xMin]))}] \
      [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$in_box yMin]))}]
    $in_buffer setPlacementStatus PLACED
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low. The port gets a net of its own, driven by a
    # buffer beside the last flop, so that the wire to the port never loads
    # a functional net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
      set loads [lmap iterm [$tied getITerms] {
        expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
      }]
      if {![llength $loads]} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain on $clock: [llength $order] flops"
  }
}

set ::csvp_report_stage 3_3_place_gp
source $::env(CSVP_PLACE_REPORT)
