# ===========================================================================
# eco.tcl  Timing and electrical ECO on the routed lane
# ===========================================================================
# Repairs the last setup, hold, slew and load misses on the routed database
# with extracted parasitics, one SPEF a corner, and reroutes what moved. The
# result is written as 6_1_fill of the variant in ECO_RESULTS_DIR, from which
# the flow's final report and GDS steps run unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. common clock_trunk_route.tcl]
source [file join [file dirname [file normalize [info script]]] .. common delay_cells.tcl]
load_design 6_final.odb 6_final.sdc

# Clock trunks held
# Held before any router command, since the detailed router reads the
# special flags once a session.
set block [ord::get_db_block]
hold_clock_trunks $block [clock_trunk_nets $block]
clear_access_points $block

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# Instances before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# The cell list must be set here, as in every flow stage. Without it a
# first trial repaired slew with HB1xp67 delay cells (155 ps each).
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] .. common yield_rules.tcl]
remove_fillers
global_route -start_incremental

# Margins of the ECO
# The last session routes every net but the trunks again (eco_route.tcl).
# In lane run 12 that took the worst SS setup from at least +10 ps in this
# repair to -16.2 ps in the final report, and left five pins up to 5% over
# the slew limit, so the ECO repairs to 40 ps of setup and 30% of slew.
set ::env(SETUP_SLACK_MARGIN) 40
repair_design -slew_margin 30 -cap_margin $::env(CAP_MARGIN)
repair_timing_helper

# Legalise new and resized cells only
# Every other cell is locked, so that the clock trunks and untouched nets
# keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to reroute
# ECO_REROUTE=touched takes the nets of new, moved and resized instances.
# A detailed route that stops on a pin without an access point (DRT-1231)
# is run again by make with ECO_REROUTE=all, which keeps only the held
# clock trunks and the global routes.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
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
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted ($::env(ECO_REROUTE))"
global_route -end_incremental

# Route around the held trunks
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1
release_clock_trunks $block

# Placement check once the trunks are ordinary wires again, since a cell
# under held special wiring fails it (DPL-0010)
check_placement -verbose

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect

file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
