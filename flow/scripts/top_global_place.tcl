# Spine cells out of the die-edge channels, then the scan chains
#
# Global placement spreads spine logic into the free channels along the die
# edges, beyond the tokenizer and the banks, and every net from there to the
# spine must then cross a partition, which leaves the top only M7. The port
# buffers, the port stage and the reset control stay, with every cell on a
# net of theirs, of a port or of a partition pin at that die edge. Every
# other cell there moves just inside the spine at the same height and is
# legalized there.
source $::env(CSVP_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set west_edge ""
set east_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$west_edge eq "" || [$box xMin] < $west_edge} {
      set west_edge [$box xMin]
      set west_target [expr {[$box xMax] + round($csvp_macro_halo * $dbu)}]
    }
    if {$east_edge eq "" || [$box xMax] > $east_edge} {
      set east_edge [$box xMax]
      set east_target [expr {[$box xMin] - round(($csvp_macro_halo + 1.0) * $dbu)}]
    }
  }
}

# A cell that serves the edge itself
proc csvp_edge_cell {inst} {
  regexp {^(input[0-9]+|output[0-9]+|u_port_stage\.|u_reset_control\.)} [$inst getName]
}

proc csvp_serves_edge {inst edge reach} {
  if {[csvp_edge_cell $inst]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[csvp_edge_cell [$other getInst]]} {
        return 1
      }
      if {[[[$other getInst] getMaster] isBlock]} {
        set box [$other getBBox]
        if {abs([$box xMin] - $edge) <= $reach || abs([$box xMax] - $edge) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

set reach $dbu
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $west_edge && ![csvp_serves_edge $inst $west_edge $reach]} {
    $inst setLocation $west_target $y
    incr moved
  } elseif {$x >= $east_edge && ![csvp_serves_edge $inst $east_edge $reach]} {
    $inst setLocation $east_target $y
    incr moved
  }
}
puts "Edge channels: $moved cells moved into the spine"

source $::env(CSVP_ROOT)/flow/scripts/scan_stitch.tcl
