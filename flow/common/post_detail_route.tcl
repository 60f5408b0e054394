# ===========================================================================
# post_detail_route.tcl  Clock trunks back to ordinary routed nets
# ===========================================================================
source [file join [file dirname [info script]] clock_trunk_route.tcl]

release_clock_trunks [ord::get_db_block]
