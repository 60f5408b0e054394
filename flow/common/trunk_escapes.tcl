# ===========================================================================
# trunk_escapes.tcl  Clock trunks with long pin escapes routed again
# ===========================================================================
# The windows below the trunk layers are opened round the pins of every
# trunk at once, and where a leaf buffer stands among the clock gates that
# it drives, they meet. The router then ran a trunk on M2 or M4 across the
# windows of other nets' pins, past the 1 um escape of the yield rule. Each
# trunk with such a wire is routed again alone here, with windows round its
# own pins only, cut apart where two of them meet, while the other trunks
# stay held. The database is written only when fewer such trunks are left,
# so that a round that mends nothing leaves the tree database as it was.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] clock_trunk_route.tcl]
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]

set nets [long_escape_nets $block]
utl::info FLW 946 "[llength $nets] clock trunk nets with long pin escapes: [lmap net $nets {$net getName}]"
if {![llength $nets]} {
  exit
}

unhold_clock_trunks $block $nets
route_clock_trunks $block $nets $::env(REPORTS_DIR)/4_trunk_escapes_drc.rpt 1
hold_clock_trunks $block $nets
clear_access_points $block
set left [long_escape_nets $block]
utl::info FLW 947 "[llength $left] clock trunk nets with long pin escapes left: [lmap net $left {$net getName}]"
if {[llength $left] < [llength $nets]} {
  write_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  utl::info FLW 979 "Tree database not written: the round shortened no trunk's escapes"
}
