# Back-end hold margin for the repair after global routing (see cts_post.tcl)
set ::env(HOLD_SLACK_MARGIN) $::env(CSVP_HOLD_MARGIN)
