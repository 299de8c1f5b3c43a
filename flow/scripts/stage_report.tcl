# Timing at each corner, clock latency and size after a back-end stage
set stage $::csvp_report_stage
set path $::env(REPORTS_DIR)/${stage}_timing.rpt
set out [open $path w]

# Worst slack, total negative slack and failing endpoints
proc csvp_slack {corner delay} {
  set worst ""
  foreach timing_path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $timing_path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set tns 0
  set count 0
  foreach timing_path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $timing_path slack]}]
    incr count
  }
  return [list $worst $tns $count]
}

puts $out "stage $stage"
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    lassign [csvp_slack $corner $delay] wns tns count
    set line [format "%-5s %-5s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
                $corner $check $wns $tns $count]
    puts $out $line
    puts "Timing after $stage: $line"
  }
}

# Size and threshold mix: taps count, fill and decap don't
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr flavours($flavour)
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set logic [expr {$flavours(L) + $flavours(R) + $flavours(SL)}]
set lines [list \
  [format "cells %d (taps included)  cell area %.1f um2  macros %.1f um2  utilization %.1f%%" \
     $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  [format "LVT %d  RVT %d  SLVT %d (%.1f%%)" $flavours(L) $flavours(R) $flavours(SL) \
     [expr {$logic ? 100.0 * $flavours(SL) / $logic : 0}]] \
  [format "slew violations %d  capacitance violations %d" \
     [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]]
foreach line $lines {
  puts $out $line
  puts "Size after $stage: $line"
}
close $out

# Paths and clocks
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $path
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $path
}
report_checks -scenes slow -path_delay max -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $path
report_checks -scenes fast -path_delay min -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $path
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner >> $path
  report_clock_skew -scenes $corner >> $path
}
report_check_types -max_slew -max_capacitance -violators >> $path
