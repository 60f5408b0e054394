# ===========================================================================
# eco.tcl  Timing ECO on the routed top level
# ===========================================================================
# Repairs the slew, setup and hold misses left after routing, with extracted
# parasitics at both corners, and reroutes only the nets whose pins moved.
# The result is written as 6_1_fill of the variant in ECO_RESULTS_DIR, from
# which the flow's final report and GDS steps run unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. common clock_trunk_route.tcl]
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns

# Instances before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
# The flow's cell exclusions hold here too, and the repairs keep the same
# slew and load margins as the flow's stages: without them the ECO of top
# run 11 left 7 pins over the slew limit at SS once routed and extracted.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -max_buffer_percent 10
repair_design_helper

# Legalise the new and resized cells alone
# Unchanged cells are locked around the legaliser, so that it moves only
# what the repair added or resized and the reroute stays small.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  lappend changed $inst
}
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute
# ECO_REROUTE=touched takes the nets of new, resized or moved instances. A
# detailed route that stops on a pin without an access point (DRT-1231, a
# trial on run 11) is run again by make with ECO_REROUTE=all, which clears
# the stored access points and keeps only the global routes.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  clear_access_points $block
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 950 "ECO: [dict size $touched] nets rerouted ($::env(ECO_REROUTE))"
global_route -end_incremental

# Route, fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
