# ===========================================================================
# views.tcl  Lane timing view for one corner, and its abstract
# ===========================================================================
# One corner a session: with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output. The SDC is read with LANE_VIEWS
# set, so it names no driving cell.

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set stage [string index $source 0]

# Libraries of the corner
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source.odb

# Constraints and parasitics
# The clock is propagated once the tree exists, so the view carries the
# lane's own insertion delay.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$stage >= 6} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Views
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name vrob_lane_$corner $::env(VIEW_DIR)/vrob_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vrob_lane.lef
}
puts "Views of $source written for the $corner corner"
