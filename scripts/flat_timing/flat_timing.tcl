# Flat or top-alone timing of csvp in one mode at one corner, sourced by a session file of flat_timing.py

namespace eval flat {
  variable results {}
  variable clock_ports {}
  variable partition_clocks {}
}

proc flat::fail {message} {
  puts "flat error: $message"
  exit 1
}

proc flat::note {message} {
  puts "flat: $message"
}

proc flat::record {args} {
  variable results
  lappend results $args
}

proc flat::ui {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# One thread, so that a run repeats exactly
sta::set_thread_count 1

# Libraries
# The platform suppresses the same note (timing group from an output port)
# in its own Liberty settings.
suppress_msg 1212
foreach library $::flat(libraries) {
  if {![file readable $library]} {
    flat::fail "library $library is missing"
  }
  read_liberty $library
}

# Netlists and link
foreach netlist $::flat(netlists) {
  if {![file readable $netlist]} {
    flat::fail "netlist $netlist is missing"
  }
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes csvp} message] || !$message} {
  flat::fail "link: csvp did not link ($message)"
}

# Hardened blocks as the view expects them
foreach {instance module} $::flat(partitions) {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    flat::fail "link: no instance $instance"
  }
  set reference [get_property $cell ref_name]
  if {$reference ne $module} {
    flat::fail "link: $instance is $reference, not $module"
  }
  set hierarchical [get_property $cell is_hierarchical]
  if {$::flat(view) eq "flat" && !$hierarchical} {
    flat::fail "link: $instance is not linked to the netlist of $module"
  }
  if {$::flat(view) eq "top" && $hierarchical} {
    flat::fail "link: $instance is linked to a netlist, not to the Liberty view of $module"
  }
}

# Every leaf cell needs a Liberty cell
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $cell liberty_cell] eq "NULL"} {
    flat::fail "link: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}
flat::record leaf_cells $leaf_count

# Block pins against the top's database
# Each line of the connection file is: instance master pin direction net.
# Linking only warns about a port that the partition's netlist lacks, and
# leaves a port unconnected without a word, so both are checked here.
set expected [dict create]
set file [open $::flat(connections)]
while {[gets $file line] >= 0} {
  lassign $line instance master pin direction net
  if {![dict exists $::flat(partitions) $instance]} {
    continue
  }
  dict set expected $instance/$pin [list $direction [string map {\\ ""} $net]]
}
close $file
set problems {}
foreach {instance module} $::flat(partitions) {
  foreach pin [get_pins $instance/*] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $expected $name]} {
      lappend problems "$name is left unconnected by linking: the top's database has no such pin"
    }
  }
}
dict for {name wanted} $expected {
  lassign $wanted direction net
  set pin [sta::find_pin $name]
  # A timing view lists the supply pins as plain inputs, and a netlist has none
  if {$direction eq "supply"} {
    continue
  }
  if {$pin eq "NULL"} {
    lappend problems "$name of the top's database is missing from the linked design"
    continue
  }
  set linked [$pin net]
  if {$net eq "-"} {
    continue
  }
  if {$linked eq "NULL"} {
    lappend problems "$name is left unconnected by linking (net $net in the top's database)"
  } elseif {[get_full_name $linked] ne $net} {
    lappend problems "$name is on net [get_full_name $linked], the top's database has $net"
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "flat error: link: $problem"
  }
  flat::fail "link: [llength $problems] block pins differ from the top's database"
}
flat::record block_pins [dict size $expected]

# Parasitics
# The top's SPEF goes first. Reading it makes a new network for each of its
# nets, and a partition's SPEF read at its instance then joins its port nets
# to the network of the top net outside, so that a net across the edge is
# one network. The other order would drop the partitions' side of those nets.
foreach {path spef} $::flat(spef) {
  if {![file readable $spef]} {
    flat::fail "spef $spef is missing"
  }
}
foreach {path spef} $::flat(spef) {
  if {$path eq ""} {
    read_spef $spef
  }
}
foreach {path spef} $::flat(spef) {
  if {$path ne ""} {
    read_spef -path $path $spef
  }
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat::fail "parasitics: unreadable annotation report"
}
# A driver whose pin has no net (the tree builder's dummy loads, clkload*)
# needs no parasitics; every other unannotated driver fails the run. Each
# listed driver must be read, or the run fails.
set floating 0
if {$unannotated + $partial > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set section ""
  set listed 0
  set missing {}
  foreach line [split $listing "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section none
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
      continue
    }
    if {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [get_pins -quiet $name]
      # get_nets -of_objects gives a NULL net for an unconnected pin
      if {[llength $pin] == 1 && [[lindex $pin 0] net] eq "NULL"} {
        incr floating
      } else {
        lappend missing $name
      }
    }
  }
  if {$listed != $unannotated} {
    flat::fail "parasitics: $unannotated unannotated drivers reported and $listed listed"
  }
  set unannotated [llength $missing]
}
flat::record unannotated_drivers $unannotated
flat::record floating_drivers $floating
if {[llength $::flat(spef)] && $unannotated + $partial > 0} {
  report_parasitic_annotation -report_unannotated > $::flat(worst)
  flat::fail "parasitics: $unannotated drivers have no parasitics and $partial have only some\
    (listed in $::flat(worst); $floating drivers with no net left out)"
}

# Constraints of the mode
set ::SIGNOFF_MODE $::flat(mode)
if {$::flat(routed)} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::flat(sdc)} message]} {
  flat::fail "sdc: $::flat(sdc): $message"
}
if {$::flat(routed)} {
  set_propagated_clock [all_clocks]
}

# Partitions' own exceptions at each copy
# The partition's SDC is sourced inside its instance with the commands that
# the top already covers (clocks, ports, drivers, loads, case analysis,
# global derates) turned into no-ops. Exceptions and the register files'
# derates pass through, and any other command stops the run, so a new kind
# of constraint in a partition cannot be dropped without notice.
set flat::passed {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
set flat::skipped {set_clock_uncertainty set_case_analysis set_driving_cell set_load
  set_input_delay set_output_delay}
set flat::refused {create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_propagated_clock set_input_transition set_max_transition set_max_capacitance set_max_fanout
  set_clock_gating_check set_data_check set_sense set_clock_sense group_path set_max_time_borrow
  set_min_pulse_width set_logic_zero set_logic_one set_ideal_network set_annotated_delay
  set_annotated_check set_resistance set_wire_load_model set_operating_conditions}

proc flat::sandbox {instance} {
  variable passed
  variable skipped
  variable refused
  variable wrapped {}
  foreach command [concat $skipped $refused create_clock set_timing_derate get_ports at_mean_arrival source] {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::flat::saved_$command
      lappend wrapped $command
    }
  }
  foreach command $skipped {
    proc ::$command {args} {}
  }
  foreach command $refused {
    proc ::$command {args} [list flat::fail "partition sdc at $instance: $command has no rule in flat timing"]
  }
  proc ::create_clock {args} "flat::partition_clock [list $instance] {*}\$args"
  proc ::get_ports {args} "flat::partition_ports [list $instance] {*}\$args"

  # A derate on named cells belongs to the partition, a global one is the top's
  proc ::set_timing_derate {args} {
    if {![string is double -strict [lindex $args end]]} {
      incr ::flat::passed_count
      return [uplevel 1 [linsert $args 0 ::flat::saved_set_timing_derate]]
    }
  }
  proc ::at_mean_arrival {clock} {return [list -clock $clock]}
  foreach command $passed {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::flat::saved_$command
      lappend wrapped $command
      proc ::$command {args} "incr ::flat::passed_count; uplevel 1 \[linsert \$args 0 ::flat::saved_$command\]"
    }
  }
  proc ::source {args} {
    if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
      return
    }
    return [uplevel 1 [linsert $args 0 ::flat::saved_source]]
  }
}

proc flat::unsandbox {} {
  variable wrapped
  foreach command $wrapped {
    rename ::$command {}
    rename ::flat::saved_$command ::$command
  }
}

# A partition's port is the block's pin at the top
proc flat::partition_ports {instance args} {
  set patterns [lindex $args end]
  set pins {}
  current_instance
  foreach pattern $patterns {
    set found [get_pins -quiet $instance/$pattern]
    if {![llength $found]} {
      flat::fail "partition sdc at $instance: no pin matches $pattern"
    }
    lappend pins {*}$found
  }
  current_instance $instance
  return $pins
}

# The block's clock pin must carry the top's clock of the same name
proc flat::partition_clock {instance args} {
  variable partition_clocks
  set name ""
  set index [lsearch -exact $args -name]
  if {$index >= 0} {
    set name [lindex $args [expr {$index + 1}]]
  }
  foreach pin [lindex $args end] {
    lappend partition_clocks [list $name $pin]
  }
}

proc flat::read_partitions {} {
  foreach {instance module} $::flat(partitions) {
    set sdc [dict get $::flat(partition_sdc) $module]
    set ::flat::passed_count 0
    current_instance $instance
    flat::sandbox $instance
    set code [catch {source $sdc} message]
    flat::unsandbox
    current_instance
    if {$code} {
      flat::fail "partition sdc $sdc at $instance: $message"
    }
    flat::record partition_constraints $instance $::flat::passed_count
  }
}
if {$::flat(view) eq "flat"} {
  flat::read_partitions
}

# Timing
sta::worst_slack_cmd max
foreach entry $flat::partition_clocks {
  lassign $entry name pin
  set loads 0
  foreach load [get_pins -of_objects [[$pin term] net]] {
    if {[sta::Pin_is_hierarchical $load] || [get_property $load direction] ne "input"} {
      continue
    }
    incr loads
    set names {}
    foreach clock [get_property $load clocks] {
      lappend names [get_name $clock]
    }
    if {$name ni $names} {
      flat::fail "clocks: [get_full_name $load] behind [get_full_name $pin] carries {$names},\
        the partition's constraints want $name"
    }
  }
  if {!$loads} {
    flat::fail "clocks: [get_full_name $pin] reaches no cell inside the block"
  }
  lappend flat::clock_ports [get_full_name $pin]
}
flat::record partition_clock_pins [llength $flat::clock_ports]

# Worst, total and failing endpoints of setup and hold
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                 -endpoint_path_count 1]
  flat::record $check [flat::ui $worst] [flat::ui $total] [llength $failing]

  # Failing endpoints by the block that holds them
  set levels [dict create]
  foreach path $failing {
    set level [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
    if {![dict exists $::flat(partitions) $level]} {
      set level top
    }
    set slack [get_property $path slack]
    if {![dict exists $levels $level]} {
      dict set levels $level [list 0 $slack]
    }
    lassign [dict get $levels $level] count least
    dict set levels $level [list [incr count] [expr {min($least, $slack)}]]
  }
  dict for {level figures} $levels {
    lassign $figures count least
    flat::record failing $check $level $count [format %.2f $least]
  }
}

# Paths across each block's edge, into it and out of it, clock pins left out
proc flat::edge_pins {instance side} {
  set pins {}
  dict for {name wanted} $::expected {
    lassign $wanted direction net
    if {![string match $instance/* $name] || $direction ne $side || $name in $flat::clock_ports ||
        [file tail $name] in {core_clk in_clk}} {
      continue
    }
    lappend pins [sta::find_pin $name]
  }
  return $pins
}

set edge_report [open $::flat(paths) w]
foreach {instance module} $::flat(partitions) {
  foreach {side direction} {into input out output} {
    set pins [flat::edge_pins $instance $direction]
    if {![llength $pins]} {
      flat::fail "edge: $instance has no $direction pins"
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        flat::record edge $instance $side $check none 0 0
        continue
      }
      set worst [get_property [lindex $paths 0] slack]
      set failing 0
      foreach path $paths {
        if {[get_property $path slack] < 0} {
          incr failing
        }
      }
      set first [lindex $paths 0]
      flat::record edge $instance $side $check [format %.2f $worst] $failing [llength $paths] \
        [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]
      puts $edge_report "# $instance $side $check"
      close $edge_report
      report_checks -through $pins -path_delay $delay -group_path_count 1 -format full_clock \
        -digits 2 >> $::flat(paths)
      set edge_report [open $::flat(paths) a]
    }
  }
}
close $edge_report

# Worst paths of the whole design
report_checks -path_delay max -format full_clock -digits 2 > $::flat(worst)
report_checks -path_delay min -format full_clock -digits 2 >> $::flat(worst)

# Results
set file [open $::flat(result) w]
foreach entry $flat::results {
  puts $file $entry
}
puts $file "end"
close $file
flat::note "done $::flat(view) $::flat(mode) $::flat(corner)"
