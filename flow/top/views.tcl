# ===========================================================================
# views.tcl  Top-level timing view for one corner, and its abstract
# ===========================================================================
# One corner a session: with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output. The SDC is read with TOP_VIEWS set,
# so it names no driving cell, which the model would count into every arc.
set corner $::env(VIEW_CORNER)

# Libraries of the corner
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/vrob/func_case.sdc
read_sdc $::env(REPO_DIR)/constraints/vrob/func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Views
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name vrob_$corner $::env(VIEW_DIR)/vrob_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vrob.lef
}
puts "Views of the top written for the $corner corner"
