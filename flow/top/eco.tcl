# ===========================================================================
# eco.tcl  Timing ECO on the routed top level
# ===========================================================================
# Delays early register groups to the skew and port bars, then repairs the
# slew, setup and hold misses left after routing, with extracted parasitics
# at both corners, and reroutes only the nets whose pins moved.
# The result is written as 6_1_fill of the variant in ECO_RESULTS_DIR, from
# which the flow's final report and GDS steps run unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. common clock_trunk_route.tcl]
source [file join [file dirname [file normalize [info script]]] .. common delay_cells.tcl]
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Instances before the ECO
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Clock groups on routed parasitics
# ---------------------------------------------------------------------------
# Only the slow corner's parasitics are loaded here, so that every arrival
# is that corner's own, and the skew and port bars bind there. The global
# router's incremental mode starts first: a net made before it gets no
# route (clock_eco_net_19914 of run 15 was left open).
read_spef -corner slow $::env(ECO_SPEF_SLOW)
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Far leaf sinks
# The tree stage has moved them (leaf_reach.tcl). Any that the route stage
# left move here, but never the last sink of a leaf, whose routed buffer
# would be left driving nothing.
source $::env(TOP_DIR)/leaf_reach.tcl
set units [$block getDbUnitsPerMicron]
set moved_clock_nets [move_far_sinks $block 40.0 1]

# Flat skew counts the lanes' registers, which span the lane's own clock
# paths from its slow view. Sign-off holds the port registers within 5% of
# the period of the top's mean register arrival.
set skew_limit 100e-12
set port_limit [expr {0.05 * 1250e-12}]
set clock_margin 8e-12
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 25e-12

set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *vrob_lane_slow.lib]
set stream [open $view]
set text [read $stream]
close $stream
set unit 1e-9
if {[regexp {time_unit\s*:\s*"1([munp])s"} $text -> prefix]} {
  set unit [dict get {m 1e-3 u 1e-6 n 1e-9 p 1e-12} $prefix]
}
set lane_paths {}
foreach kind {min max} {
  set at [string first ${kind}_clock_tree_path $text]
  if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([0-9.]+)} $text -> value]} {
    utl::error FLW 951 "$view gives no ${kind}_clock_tree_path for the lane's clock"
  }
  lappend lane_paths [expr {$value * $unit}]
}
lassign $lane_paths lane_min lane_max

# Port registers
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ni {vrst_n cfg_rst_n}} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}

# {net {pins arrivals port}} of every vclk leaf net, slow corner
proc vclk_groups {port_registers} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found vclk slow]} continue
    set net [[$iterm getNet] getName]
    dict lappend groups $net [list $pin [dict get $found vclk slow] [dict exists $port_registers [get_full_name [$pin instance]]]]
  }
  return $groups
}

proc lane_pins {} {
  set times {}
  foreach cell [get_cells -filter "ref_name == vrob_lane" *] {
    set pin [get_pins -of_objects $cell -filter "name == vclk"]
    lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] vclk slow]
  }
  return $times
}

# Delay buffers between a net and its loads, beside the net's driver so
# that the nets between them stay short, since a net that drives only
# buffers is a trunk and belongs on M6 and M7. Behind a port they stand
# beside the first load.
proc delay_loads {pins count cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set first [sta::sta_to_db_pin [lindex $pins 0]]
  set driver [[$first getNet] getFirstOutput]
  if {$driver eq "NULL"} { set driver $first }
  lassign [$driver getAvgXY] found x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set i 0} {$i < $count} {incr i} {
    set number [incr ::clock_eco_buffers]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clock_eco_buffer_$number -net_name clock_eco_net_$number
  }
}

set ::clock_eco_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set groups [vclk_groups $port_registers]
  set pins [lane_pins]
  set lane_early [expr {[tcl::mathfunc::min {*}$pins] + $lane_min}]
  set lane_late [expr {[tcl::mathfunc::max {*}$pins] + $lane_max}]
  set top_times {}
  set port_times {}
  dict for {net members} $groups {
    foreach member $members {
      lappend top_times [lindex $member 1]
      if {[lindex $member 2]} { lappend port_times [lindex $member 1] }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set latest [expr {max($lane_late, [tcl::mathfunc::max {*}$top_times])}]
  set earliest [expr {min($lane_early, [tcl::mathfunc::min {*}$top_times])}]
  set low [expr {$latest - $skew_limit + $clock_margin}]
  set port_low [expr {$mean - $port_limit + $clock_margin}]
  set port_high [expr {$mean + $port_limit - $clock_margin}]
  utl::info FLW 952 [format "clock round %d: lanes %.1f to %.1f ps, top %.1f to %.1f ps, mean %.1f ps, port registers %.1f to %.1f ps, flat skew %.1f ps" \
    $round [expr {$lane_early * 1e12}] [expr {$lane_late * 1e12}] \
    [expr {[tcl::mathfunc::min {*}$top_times] * 1e12}] [expr {[tcl::mathfunc::max {*}$top_times] * 1e12}] \
    [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$port_times] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$port_times] * 1e12}] [expr {($latest - $earliest) * 1e12}]]
  if {$round == 3} break

  # Early groups, port registers to their own bar too
  set added 0
  dict for {net members} $groups {
    set times {}
    set port 0
    set loads {}
    foreach member $members {
      lassign $member pin time is_port
      lappend times $time
      lappend loads $pin
      if {$is_port} { set port 1 }
    }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set floor [expr {$port ? max($low, $port_low) : $low}]
    set ceiling [expr {$port ? min($latest, $port_high) : $latest}]
    if {$first >= $floor} continue
    set count [expr {int(ceil(($floor - $first) / $delay_step))}]
    while {$count > 0 && $last + $count * $delay_step > $ceiling + $delay_step / 2} { incr count -1 }
    if {!$count} continue
    delay_loads $loads $count $delay_cell
    incr added $count
  }

  # The lanes as one group, at the root of their tree
  if {$lane_early < $low} {
    set count [expr {int(ceil(($low - $lane_early) / $delay_step))}]
    while {$count > 0 && $lane_late + $count * $delay_step > $latest + $delay_step / 2} { incr count -1 }
    if {$count} {
      delay_loads [get_pins lane_clock_root/A] $count $delay_cell
      incr added $count
    }
  }
  if {!$added} break
}
utl::info FLW 953 "$::clock_eco_buffers clock delay buffers"

# ---------------------------------------------------------------------------
# Repair at both corners
# ---------------------------------------------------------------------------
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# The flow's cell exclusions hold here too, and the repairs keep the same
# slew and load margins as the flow's stages: without them the ECO of top
# run 11 left 7 pins over the slew limit at SS once routed and extracted.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
# Setup first to a margin above the setup target of +10 ps at SS: the reroute
# after the repair loses slack, and in top run 22 a repair to 10.2 ps came
# out at +8.9 ps in sign-off. Hold repair then keeps the flow's 10 ps setup
# margin, as before.
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup -max_buffer_percent 10
set ::env(SETUP_SLACK_MARGIN) 10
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
set touched $moved_clock_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {$::env(ECO_REROUTE) eq "all"} {
  # The trunks routed alone lost their guides when they were held, so the
  # router would leave them open: they keep their wires
  set trunks {}
  foreach net [clock_trunk_nets $block vrob_lane] {
    dict set trunks [$net getName] 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && !([dict exists $trunks [$net getName]] && [$net getWire] ne "NULL")} {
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

# Touched nets that the incremental global route leaves without guides get
# them from a global route of their own, with every other net hidden. In
# top run 45 it left the port net vclk, whose load became a clock delay
# buffer in front of lane_clock_root, without guides, and the detailed
# router left it open. Given guides on all layers, the router then ran
# vclk 42 um on M5. A clock trunk among them is therefore given guides on
# the trunk layers alone, with which the router kept the same net on M6
# and M7 but for its pin escapes.
set unguided {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && ![llength [$net getGuides]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set unguided $name $net
  }
}
if {[dict size $unguided]} {
  set trunk_names {}
  foreach net [clock_trunk_nets $block vrob_lane] {
    dict set trunk_names [$net getName] 1
  }
  set groups [dict create trunk {} other {}]
  dict for {name net} $unguided {
    dict lappend groups [expr {[dict exists $trunk_names $name] ? "trunk" : "other"}] $net
  }
  utl::info FLW 981 "rerouted nets without guides: trunks [lmap net [dict get $groups trunk] {$net getName}], others [lmap net [dict get $groups other] {$net getName}]"
  set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {group layers} [list trunk $::env(CLOCK_TRUNK_LAYERS) other $signal_layers] {
    set nets [dict get $groups $group]
    if {![llength $nets]} continue
    set hidden {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        $net setSpecial
        lappend hidden $net
      }
    }
    set_routing_layers -signal $layers -clock $::env(CLOCK_TRUNK_LAYERS)
    global_route
    foreach net $hidden {
      $net clearSpecial
    }
  }
  set_routing_layers -signal $signal_layers -clock $::env(CLOCK_TRUNK_LAYERS)
  dict for {name net} $unguided {
    if {![llength [$net getGuides]]} {
      utl::error FLW 982 "Net $name has no guides after its own global route"
    }
  }
}

# Route, fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
