# Slow-corner setup of a placed or routed database in one sign-off mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CSVP_TIMING_STAGE)
set mode $::env(CSVP_TIMING_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::SIGNOFF_MODE $mode
read_sdc $::env(CSVP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Worst, total and count of failing endpoints a clock
set report [open $::env(REPORTS_DIR)/${stage}_$mode.txt w]
foreach clock {core_clk in_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 5000 \
    -endpoint_path_count 1 -corner slow]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-6s %-9s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $mode $clock $worst $total $failing]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_$mode.txt]
