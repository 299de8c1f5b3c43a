# Timing on global-route parasitics, after repair
set ::csvp_report_stage 5_1_grt
source $::env(CSVP_STAGE_REPORT)
