# ===========================================================================
# eco_round2.tcl  Second timing ECO round on the routed top level
# ===========================================================================
# The first round (eco.tcl) repairs on the base's parasitics, and its
# reroute moves the nets of every new or resized cell: in top run 26 the
# output net of u_commit/_09024_ came out 7 ps slower than in run 25, and
# setup at SS fell from the repair's 25 ps margin to +5.0 ps in sign-off.
# This round extracts the first round's routed database as the flow's final
# report does, repairs setup, hold and slew once more, and reroutes only the
# nets of what it changes, which are few and lie on the repaired paths
# themselves, so its setup margin is smaller. It writes 6_1_fill of the
# variant in ECO_RESULTS_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. common clock_trunk_route.tcl]
source [file join [file dirname [file normalize [info script]]] .. common delay_cells.tcl]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
set ::env(RESULTS_DIR) $::env(ECO_RESULTS_DIR)
load_design 6_eco_round1.odb 6_eco_round1.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the first round's routes, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set round_spef $::env(ECO_RESULTS_DIR)/6_eco_round1.spef
write_spef $round_spef
file delete $::env(DESIGN_NAME).totCap
read_spef -corner slow $round_spef
read_spef -corner fast $round_spef
puts "ECO round 1, routed and extracted:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair, with the flow's cell exclusions and margins as in the first round
set before [eco_snapshot $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup -max_buffer_percent 2
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -hold -max_buffer_percent 2
# No repair_design here: on nets that the first round's own repair_design
# made, the resizer finds incomplete global routes and stops (RSZ-0074 on
# net8296, a trial on top run 25's base). The first round repaired slew and
# load; sign-off's electrical check judges the result.
eco_place_route $block $before {} $::env(REPORTS_DIR)/eco_drc.rpt

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
