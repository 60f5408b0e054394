# ===========================================================================
# eco_route.tcl  Final detailed route of the lane with ordinary trunks
# ===========================================================================
# The detailed router does not hold new wires to the end-of-line, corner
# and spacing rules against special wiring, so routing around the held
# trunks left markers beside them. Here, in a fresh session, every net but
# the trunks is routed again with the trunks as ordinary routed wires, and
# the router keeps them. An incremental route stops on DRT-1231, so every
# other wire goes, while the global routes stay.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. common clock_trunk_route.tcl]
read_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
clear_access_points $block

# Wires of every net but the trunks
set trunks {}
foreach net [clock_trunk_nets $block] {
  dict set trunks [$net getName] 1
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunks [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO route: $removed wires removed, [dict size $trunks] clock trunks kept"

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source $::env(FASTROUTE_TCL)
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
