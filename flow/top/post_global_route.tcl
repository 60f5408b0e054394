# ===========================================================================
# post_global_route.tcl  Repair with global route parasitics
# ===========================================================================
# The stock repair of this stage legalises straight after it, and repair
# buffers over the lanes then find no row, so the same steps run here with
# the lane overlap cleared ahead of each legalisation. A cell under the held
# clock trunks fails the placement check (DPL-0010), so placement is checked
# in the ECO, once the trunks are ordinary wires again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew, capacitance and fanout
repair_design_helper
global_route -start_incremental
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup and hold
estimate_parasitics -global_routing
source $::env(COMMON_DIR)/delay_cells.tcl
repair_timing_helper -max_buffer_percent 10
global_route -start_incremental
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
write_guides $::env(RESULTS_DIR)/route.guide
