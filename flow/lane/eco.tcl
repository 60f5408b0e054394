# ===========================================================================
# eco.tcl  Timing ECO on the routed lane
# ===========================================================================
# Repairs the last setup and hold misses on the routed database, with
# extracted parasitics (the flow's own or sign-off's, which agreed to the
# picosecond), and reroutes only what moved. The result is written as
# 6_1_fill of the variant in ECO_RESULTS_DIR, from which the flow's final
# report and GDS steps run unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# Instances before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair
source [file join [file dirname [file normalize [info script]]] .. common yield_rules.tcl]
remove_fillers
global_route -start_incremental
repair_timing_helper
detailed_placement
check_placement -verbose

# Nets of new or moved instances
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# Route, fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
