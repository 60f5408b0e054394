# ===========================================================================
# post_cts.tcl  Timing repair against the built clock tree
# ===========================================================================
# The port budgets count from the tree's mean register arrival, so the SDC
# is read again once the tree exists. ORFS has unset SDC_FILE by now.
source [file join [file dirname [info script]] clock_trunks.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
