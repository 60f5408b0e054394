# ===========================================================================
# post_cts.tcl  Timing repair and trunk routing after the clock tree
# ===========================================================================
# The port budgets count from the tree's mean register arrival, so the SDC
# is read again once the tree exists. ORFS has unset SDC_FILE by now.

# Mixed clock nets
# With split gates, leaf nets of the tree feed gates and registers side by
# side. A net with a register sink is a leaf, so such nets are left whole.
if {![info exists ::env(CLOCK_GATE_SPLIT)]} {
  source [file join [file dirname [info script]] clock_trunks.tcl]
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
# Scan chains reordered by clock arrival, now that the tree gives them:
# in a trial from lane run 16's placement this cut the scan shift hold
# buffers at the tree step from 494 to 460
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] delay_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# Clock trunks
# Routed and held here, in a session that has run no router yet.
source [file join [file dirname [info script]] clock_trunk_route.tcl]
set block [ord::get_db_block]
set trunks [clock_trunk_nets $block]
route_clock_trunks $block $trunks $::env(REPORTS_DIR)/4_trunks_drc.rpt
hold_clock_trunks $block $trunks
clear_access_points $block
