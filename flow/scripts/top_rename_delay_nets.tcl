# One-off repair of the top's seventh back end: the delay chains that
# top_cts_post.tcl put at the clock roots gave each buffer and its output net
# the same name (csvp_top_delay_C_I), which a Verilog netlist cannot hold
# (Yosys: "Cannot add cell ... a signal with the same name was already
# created") and which left the chain nets without parasitics in the flat
# timing. top_cts_post.tcl now names the nets csvp_top_delay_net_C_I. This
# script renames the nets of a database built before that change, in place;
# only names change. Run on 6_1_fill.odb, then the final report and GDS again.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^csvp_top_delay_([0-9]+_[0-9]+)$} $name -> index]} {
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    $net rename "csvp_top_delay_net_$index"
    incr count
  }
}
puts "Renamed $count delay-chain nets"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
