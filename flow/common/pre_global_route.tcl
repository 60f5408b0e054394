# ===========================================================================
# pre_global_route.tcl  Set-up ahead of global routing
# ===========================================================================
source [file join [file dirname [info script]] yield_rules.tcl]
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] delay_cells.tcl]
