# ===========================================================================
# head_timer_place.tcl  Repair and legalisation of the head timer ECO
# ===========================================================================
# Works on the patched top (head_timer_patch.py). Repair runs before
# legalisation, on the ECO's cells and nets alone: every other cell and net
# is dont_touch, and every start cell is locked while the new cells are
# legalised. The fill is removed first, because the routed top has no free
# site, and is put back after the route.
package require json
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patch.odb 6_0_patch.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/6_0_patch.json]
set patch [json::json2dict [read $stream]]
close $stream
set eco_cells {}
foreach name [dict get $patch eco_cells] {
  dict set eco_cells $name 1
}

# Start cells and their places
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $eco_cells [$inst getName]]} continue
  if {[string match FILLER_* [$inst getName]]} continue
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Fill, kept for the restore after the route
# ---------------------------------------------------------------------------
set stream [open $::env(RESULTS_DIR)/6_0_fill.txt w]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $stream [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $stream
remove_fillers

# ---------------------------------------------------------------------------
# New cells west of the east column, legalised before repair
# ---------------------------------------------------------------------------
# The commit, dispatch input and restart units fill the east column, and
# their wires over a new cell, which stay held, block its pins (16 violations
# left in the first route trial). The new cells therefore stand west of
# the column.
source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl
set units [$block getDbUnitsPerMicron]
set west_limit [expr {round(($::floorplan(column_x0) - 2.0) * $units)}]
set shifted 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match FILLER_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  if {$right > $west_limit} {
    $inst setLocation [expr {$west_limit - [[$inst getMaster] getWidth]}] $y
    incr shifted
  }
}
utl::info FLW 977 "$shifted new cells moved west of the east column"

# Repair must see the new cells where they will stand, so a first
# legalisation follows the shift.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Repair on the ECO's cells and nets
# ---------------------------------------------------------------------------
set eco_nets {}
foreach name [dict get $patch eco_nets] {
  dict set eco_nets $name 1
}
# A start cell with an input on an ECO net stays free, because the resizer
# places hold buffers only ahead of loads that it may touch. A resize of
# such a cell is refused below.
set loads {}
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set loads [[$iterm getInst] getName] 1
    }
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_cells $name] && ![dict exists $loads $name] && [[$inst getMaster] isCore]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
utl::info FLW 970 "repair held to the ECO: $held_cells cells and $held_nets nets dont_touch"

set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance on placement estimates. The cone's nets were made outside this session and have no parasitics,
# and the start nets that gained loads would keep their old extracted
# ones, so neither would show a slew miss (43 pins over in the first run).
estimate_parasitics -placement
repair_design_helper
report_check_types -max_slew -max_capacitance -violators

# ---------------------------------------------------------------------------
# Parasitics and the incremental global route
# ---------------------------------------------------------------------------
# The start's extracted nets keep their parasitics, and the nets of the
# ECO take the global router's.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

report_worst_slack -max
report_worst_slack -min

# The margins of the timing ECO (eco.tcl)
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup -max_buffer_percent 10
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -hold -max_buffer_percent 10

# Hold misses that the repair leaves on the ECO's endpoints (RSZ-0064, in
# the second run on the new write data registers, 11 ps short with 842 ps
# of setup to spare) get one buffer a round ahead of the pin. A miss at a
# start register whose path runs through the ECO's cells gets the buffer
# ahead of the last load pin of the path on an ECO net: in top run 46 the
# new read data cone of u_config.axil_rdata[9] left its hold from
# u_counters.retire_count[9] at FF 20.6 ps short, beyond the resizer's
# repair, and the stage stopped on it.
proc eco_load_pin {path eco_nets} {
  set points [get_property $path points]
  for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
    set pin [[lindex $points $i] pin]
    if {$pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    if {[dict exists $eco_nets $net] || [string match head_timer_hold_net_* $net]} {
      return [list $pin $iterm]
    }
  }
  return {}
}
set hold_mends 0
for {set round 0} {$round < 6} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm eq "NULL"} continue
    if {[dict exists $start_cells [[$iterm getInst] getName]]} {
      lappend misses {*}[eco_load_pin $path $eco_nets]
      continue
    }
    lappend misses [$path pin] $iterm
  }
  if {![llength $misses]} break
  set mended {}
  foreach {pin iterm} $misses {
    if {[dict exists $mended [get_full_name $pin]]} continue
    dict set mended [get_full_name $pin] 1
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr hold_mends
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name head_timer_hold_$hold_mends -net_name head_timer_hold_net_$hold_mends
  }
}
utl::info FLW 978 "$hold_mends hold buffers added ahead of the ECO's endpoints"
repair_design_helper

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Legalisation of the new cells alone
# ---------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# No start cell moved, resized or removed
set moved 0
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
    utl::warn FLW 971 "start cell $name moved, changed or removed"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 972 "$moved start cells moved, changed or removed"
}

# ---------------------------------------------------------------------------
# Cells and nets of the ECO after repair
# ---------------------------------------------------------------------------
set stream [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set own [dict exists $eco_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set own 1
    }
  }
  if {$own} {
    puts $stream [$net getName]
    incr count
  }
}
close $stream
set stream [open $::env(RESULTS_DIR)/6_0_eco_cells.txt w]
set cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $stream [$inst getName]
    incr cells
  }
}
close $stream
utl::info FLW 973 "ECO after repair: $cells cells, $count nets"

# The ECO's nets are routed again in full, so their old wires go
set stream [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
set cleared 0
foreach name [split [string trim [read $stream]] \n] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $stream
utl::info FLW 974 "wires of $cleared ECO nets removed for the route"

write_db $::env(RESULTS_DIR)/6_0_placed.odb
write_def $::env(RESULTS_DIR)/6_0_placed.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_placed.sdc
