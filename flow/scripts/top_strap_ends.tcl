# M7 strap ends past their last V7 cut
#
# The grid trims a strap back to its last connection. Where a top strap
# passes a partition's edge it has no M6 connection beyond its outermost M8
# strap, so it ends flush with that strap's edge, and the outermost cut of
# the via array there is enclosed by 9 nm along the strap, against the
# deck's 11 nm (V7.M7.EN.1). On this round's release build three such ends,
# at the tokenizer's east edge and at the banks' west and east edges, were
# the top's only drc markers at sign-off (run record "Drain and M7 grid
# round"). Each such end is drawn on to the enclosure here, along its own
# track.
proc csvp_extend_strap_ends {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enclosure [expr {round(0.011 * $dbu)}]
  set extended 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      # V7 cuts of this wire, and its M7 straps
      set cuts {}
      set straps {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] ox oy
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] ne "NULL" && [[$part getTechLayer] getName] eq "V7"} {
              lappend cuts [list [expr {$ox + [$part xMin]}] [expr {$oy + [$part yMin]}] \
                              [expr {$ox + [$part xMax]}] [expr {$oy + [$part yMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps $box
        }
      }
      foreach strap $straps {
        set x1 [$strap xMin]
        set y1 [$strap yMin]
        set x2 [$strap xMax]
        set y2 [$strap yMax]
        set low $y1
        set high $y2
        foreach cut $cuts {
          lassign $cut cx1 cy1 cx2 cy2
          if {$cx1 < $x1 || $cx2 > $x2 || $cy1 < $y1 || $cy2 > $y2} {
            continue
          }
          set low [expr {min($low, $cy1 - $enclosure)}]
          set high [expr {max($high, $cy2 + $enclosure)}]
        }
        if {$low == $y1 && $high == $y2} {
          continue
        }
        set layer [$strap getTechLayer]
        set shape [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $layer $x1 $low $x2 $high $shape
        puts [format "Strap ends: %s M7 at x = %.3f um drawn from %.3f-%.3f to %.3f-%.3f um" $net_name \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}] \
                [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
        incr extended
      }
    }
  }
  puts "Strap ends: $extended M7 straps drawn on past their last V7 cut"
  return $extended
}
