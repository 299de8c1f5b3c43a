# Back-end hold margin for the repair after global routing (see cts_post.tcl)
set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)

if {[info exists ::env(CSVP_MACRO_STRAP_PITCH)] && $::env(CSVP_MACRO_STRAP_PITCH) ne ""} {
  source $::env(CSVP_ROOT)/flow/scripts/pdn_macro_straps.tcl
}
