# ===========================================================================
# post_cts.tcl  Clock balance of the top, then repair
# ===========================================================================
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Tree builder's delay buffers removed
# ---------------------------------------------------------------------------
# The tree builder delays the register tree to meet the lanes' clock pins
# plus their latency from the view, with BUFx12 at the root of the register
# tree (75 ps on every register at the slow corner), which took the top's
# insertion past 600 ps. Those buffers are taken out, and the balance below
# lifts the lanes and the early register groups to the latest group instead.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { lappend delay_buffers $inst }
}
set removed 0
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 919 "$removed delay buffers of the tree builder removed"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# cfg_clk insertion
# ---------------------------------------------------------------------------
# cfg_clk reaches a few dozen registers, so its tree is far shallower than
# vclk's. The two are crossed by single-cycle paths in both directions, so
# buffers are added at the cfg_clk root until its mean register arrival at
# the slow corner is within half a buffer of vclk's.
set delay_cell BUFx4_ASAP7_75t_L
set port [[$block findBTerm cfg_clk] getBBox]
set added 0
while {$added < 40} {
  set target [mean_clock_arrival vclk slow]
  set now [mean_clock_arrival cfg_clk slow]
  set gap [expr {$target - $now}]
  utl::info FLW 920 [format "cfg_clk arrival %.1f ps, vclk %.1f ps" $now $target]
  if {$gap <= 0 || ($added > 0 && $gap < $last_step / 2)} break

  # Each new buffer takes every load of the port's net
  set x [expr {([$port xMin] + [$port xMax]) / 2.0 / $units}]
  set y [expr {double([$port yMin]) / $units - 2.0 - $added * 0.3}]
  insert_buffer -buffer_cell $delay_cell -net cfg_clk \
    -location [list $x $y] -buffer_name cfg_clk_delay_$added -net_name cfg_clk_delayed_$added
  set buffer [[lindex [[$block findNet cfg_clk] getITerms] 0] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set last_step [expr {[mean_clock_arrival cfg_clk slow] - $now}]
  incr added
}
utl::info FLW 921 "$added delay buffers at the cfg_clk root"

# ---------------------------------------------------------------------------
# Trunks apart from leaves
# ---------------------------------------------------------------------------
source $::env(COMMON_DIR)/clock_trunks.tcl

# The shared split puts each new trunk buffer at the centre of its loads. On
# the top's long branches that centre can lie far from the net, which cost
# 150 ps of detour, so a trunk buffer stands next to its driver instead.
foreach inst [$block getInsts] {
  if {![string match split_trunk_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
}

# ---------------------------------------------------------------------------
# Leaf groups to one arrival
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(TOP_DIR)/clock_balance.tcl

# ---------------------------------------------------------------------------
# Repair against the tree
# ---------------------------------------------------------------------------
# The port budgets count from the tree's mean register arrival, so the SDC
# is read again now.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
