# Macros, partitions and keep-outs at the floorplan's positions
source $::env(CSVP_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances of each master in name order
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend by_master $master [$inst getName]
  }
}
dict for {master names} $by_master {
  dict set by_master $master [lsort -dictionary $names]
}

set planned [dict create]
foreach macro $csvp_macros {
  lassign $macro master index x y orient
  dict incr planned $master
  if {![dict exists $by_master $master] || $index >= [llength [dict get $by_master $master]]} {
    error "floorplan: no instance $index of $master"
  }
  set name [lindex [dict get $by_master $master] $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
dict for {master names} $by_master {
  if {![dict exists $planned $master] || [dict get $planned $master] != [llength $names]} {
    error "floorplan: [llength $names] instances of $master, [dict get $planned $master] planned"
  }
}

# Keep-outs
foreach box $csvp_keepouts {
  lassign $box x0 y0 x1 y1 kind
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
}
