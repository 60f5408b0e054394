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
# delays only the branches that need it.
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
# Lane clock tree
# ---------------------------------------------------------------------------
# The tree builder reached the eight lane clock pins through two BUFx8 that
# each drove four lanes over up to 130 um of wire, so the outer lanes came
# about 140 ps after the inner ones. That tree is replaced by a binary tree
# of BUFx12 along the top of the lane row. Each buffer stands midway between
# the pins that it feeds and each tap beside its pin, so every lane sees the
# same four buffers and the same wire lengths.
set lane_buffer BUFx12_ASAP7_75t_L
set port_net [[$block findBTerm vclk] getNet]

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrob_lane"} {
    lassign [[$inst findITerm vclk] getAvgXY] found x y
    lappend lane_pins [list $x $y [$inst findITerm vclk]]
  }
}
set lane_pins [lsort -integer -index 0 $lane_pins]
if {[llength $lane_pins] != 8} {
  utl::error FLW 931 "expected 8 lane clock pins, found [llength $lane_pins]"
}

# Builder's lane tree removed
set old_buffers {}
foreach entry $lane_pins {
  set net [[lindex $entry 2] getNet]
  while {$net ne $port_net} {
    set driver [[$net getFirstOutput] getInst]
    dict set old_buffers [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
}
foreach entry $lane_pins {
  [lindex $entry 2] disconnect
}
dict for {name inst} $old_buffers {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && ![dict exists $old_buffers [[$iterm getInst] getName]]} {
      utl::error FLW 932 "lane tree buffer $name also drives [[$iterm getInst] getName]"
    }
  }
}
dict for {name inst} $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc lane_tree_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Root, halves, quarters and one buffer beside each pin
set master [[ord::get_db] findMaster $lane_buffer]
set row_y [expr {[lindex $lane_pins 0 1] + int(0.8 * $units)}]
proc middle {entries} {
  set sum 0
  foreach entry $entries { incr sum [lindex $entry 0] }
  return [expr {$sum / [llength $entries]}]
}
set root [lane_tree_buffer $block $master lane_clock_root [middle $lane_pins] $row_y $port_net]
foreach half {0 1} {
  set half_pins [lrange $lane_pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [lane_tree_buffer $block $master lane_clock_half_$half [middle $half_pins] $row_y $root]
  foreach pair {0 1} {
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set index [expr {2 * $half + $pair}]
    set pair_net [lane_tree_buffer $block $master lane_clock_pair_$index [middle $pair_pins] $row_y $half_net]
    foreach entry $pair_pins {
      lassign $entry x y iterm
      set lane [[$iterm getInst] getName]
      regexp {\[([0-9]+)} $lane -> number
      set tap [lane_tree_buffer $block $master lane_clock_tap_$number $x $row_y $pair_net]
      $iterm connect $tap
    }
  }
}
utl::info FLW 933 "lane clock tree: [dict size $old_buffers] builder buffers replaced by 15"
estimate_parasitics -placement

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
# Far leaf sinks
# ---------------------------------------------------------------------------
# Registers more than 40 um from their leaf buffer move to the nearest leaf
# buffer, and leaf buffers left without a sink go, before the trunks are
# routed.
source $::env(TOP_DIR)/leaf_reach.tcl
set far_nets [move_far_sinks $block 40.0 0]
utl::info FLW 960 "[dict size $far_nets] leaf nets changed, [remove_unloaded_clock_buffers $block $far_nets] clock buffers without loads removed"

# ---------------------------------------------------------------------------
# Register groups into the skew window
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
source $::env(COMMON_DIR)/delay_cells.tcl
repair_timing_helper -max_buffer_percent 40
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
