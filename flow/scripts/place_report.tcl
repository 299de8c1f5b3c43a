# Placed timing at the slow corner, with the SDC's derates and uncertainty
set stage [expr {[info exists ::csvp_report_stage] ? $::csvp_report_stage : "3_5_place_dp"}]
set report $::env(REPORTS_DIR)/${stage}_slow.rpt

# Scan paths apart: the flow times them at the function period, as its SDC
# leaves scan_en free for hold repair.
set scan_inputs [get_ports -quiet {scan_en scan_in*}]
set scan_outputs [get_ports -quiet scan_out*]
if {[llength $scan_inputs]} {
  group_path -name scan -from $scan_inputs
}
if {[llength $scan_outputs]} {
  group_path -name scan -to $scan_outputs
}

estimate_parasitics -placement
set out [open $report w]
puts $out "stage $stage corner slow"
foreach group [list {*}[lmap clock [all_clocks] {get_name $clock}] scan] {
  set worst [find_timing_paths -path_group $group -scenes slow -path_delay max -group_path_count 1]
  if {![llength $worst]} {
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0
  set count 0
  foreach path [find_timing_paths -path_group $group -scenes slow -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr count
  }
  puts $out [format "group %-10s wns %8.1f ps  tns %12.1f ps  failing endpoints %d" $group $wns $tns $count]
  puts [format "Slow corner after %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
          $stage $group $wns $tns $count]
}
close $out
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 2 -fields {slew capacitance fanout} \
  -digits 1 >> $report
