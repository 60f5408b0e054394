# ===========================================================================
# pre_cts.tcl  Set-up ahead of the clock tree
# ===========================================================================
source [file join [file dirname [info script]] yield_rules.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
