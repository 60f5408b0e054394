# ===========================================================================
# final_corners.tcl  Final slack with parasitics for every corner
# ===========================================================================
# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few picoseconds off sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
