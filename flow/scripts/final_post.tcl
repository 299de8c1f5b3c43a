# Final timing with the extracted parasitics read for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::csvp_report_stage 6_final
source $::env(CSVP_STAGE_REPORT)
