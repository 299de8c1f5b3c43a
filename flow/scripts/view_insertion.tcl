# Mean insertion delay of each clock port of a level, for the top's tree,
# sourced by views.tcl in each corner's session once the constraints are
# read: the mean arrival (late, rising) at the clock pins of the registers
# and register files that the port clocks, with the port's own latency at 0.
# The Liberty view carries only the earliest and the latest register
# (min_clock_tree_path, max_clock_tree_path); in the fourth round the top
# aimed the bank's latest register (509.5 ps) at its own register mean, so
# that the bank's registers ran about 80 ps ahead of the top's (run record
# "Fifth back-end round").
#
# Writes OUT/NAME_CORNER.insertion: one line a clock port, "port mean count".
proc csvp_write_insertion {path} {
  set lines {}
  foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend times $arrival
      }
    }
    if {![llength $times]} {
      error "views: no register clock pin with an arrival on [get_name $clock]"
    }
    foreach source [get_property $clock sources] {
      lappend lines [format "%s %.3f %d" [get_full_name $source] \
                       [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
  }
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "views: mean insertion written to $path"
}
