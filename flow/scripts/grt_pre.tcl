# Back-end hold margin for the repair after global routing (see cts_post.tcl)
set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)

# A level may aim the slew repair after global routing further under the
# Liberty limit than placement did (CSVP_GRT_SLEW_MARGIN, percent)
if {[info exists ::env(CSVP_GRT_SLEW_MARGIN)] && $::env(CSVP_GRT_SLEW_MARGIN) ne ""} {
  set ::env(SLEW_MARGIN) $::env(CSVP_GRT_SLEW_MARGIN)
  puts "Global route: slew repair $::env(SLEW_MARGIN)% under the limit"
}

if {[info exists ::env(CSVP_MACRO_STRAP_PITCH)] && $::env(CSVP_MACRO_STRAP_PITCH) ne ""} {
  source $::env(CSVP_ROOT)/flow/scripts/pdn_macro_straps.tcl
}

# A level may give the global router a smaller reserve on its layers than
# the platform's 25%, set at the floorplan (CSVP_GRT_LAYER_ADJUSTMENT)
if {[info exists ::env(CSVP_GRT_LAYER_ADJUSTMENT)] && $::env(CSVP_GRT_LAYER_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(CSVP_GRT_LAYER_ADJUSTMENT)
  puts "Global route: layer adjustment $::env(CSVP_GRT_LAYER_ADJUSTMENT) on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}
