# ===========================================================================
# clock_balance.tcl  Register groups of both clocks placed in one window
# ===========================================================================
# Skew is judged flat over the registers of both levels. Inside a lane the
# registers span the lane's own clock paths (210 to 293 ps at the slow
# corner), so every register of the top must lie within 100 ps of both ends
# of that span. Each leaf net is a group, whose arrival is the mean of its
# registers at the slow corner.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set step_cell [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_cell [$db findMaster BUFx12_ASAP7_75t_L]
set step 27e-12
set skew_limit 100e-12

# The window stays 12 ps inside the skew limit at each end, because global
# routing spread the lane pins over 8 ps where placement estimated 1 ps
set margin 12e-12

# Routed, the top's registers came up to 40 ps earlier than this stage's
# placement estimate, while the lanes' registers kept their arrival (top
# run 13: earliest 417.3 ps against a window from 449.8 ps, flat skew 118.7
# ps at SS), so the window's low edge is raised by that much
set route_drift 40e-12

# cfg_clk and vclk are crossed by single-cycle paths both ways, so cfg_clk's
# groups start no more than 15 ps before vclk's mean arrival
set cfg_lead 15e-12

# Sign-off holds the block's port registers within 62.5 ps of the mean
# register arrival. Routed, the earliest came 65.7 ps before it at SS (top
# run 13), so vclk's groups start here no more than 35 ps before its mean
set port_lead 35e-12

# ---------------------------------------------------------------------------
# Lane clock paths from the slow view
# ---------------------------------------------------------------------------
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *vrob_lane_slow.lib]
set stream [open $view]
set text [read $stream]
close $stream
set unit 1e-9
if {[regexp {time_unit\s*:\s*"1([munp])s"} $text -> prefix]} {
  set unit [dict get {m 1e-3 u 1e-6 n 1e-9 p 1e-12} $prefix]
}
set paths {}
foreach kind {min max} {
  set at [string first ${kind}_clock_tree_path $text]
  if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([0-9.]+)} $text -> value]} {
    utl::error FLW 927 "$view gives no ${kind}_clock_tree_path for the lane's clock"
  }
  lappend paths [expr {$value * $unit}]
}
lassign $paths lane_min lane_max
utl::info FLW 928 [format "lane clock paths %.1f to %.1f ps" [expr {$lane_min * 1e12}] [expr {$lane_max * 1e12}]]

# ---------------------------------------------------------------------------
# Tree walk and arrivals
# ---------------------------------------------------------------------------
proc clock_cell {iterm} {
  return [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]
}

proc cell_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc child_net {iterm} {
  set inst [$iterm getInst]
  set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$inst findITerm $name] getNet]
}

# Slow-corner arrival of a rising clock at a pin, the mean of early and late
proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners slow]} { return [dict get $corners slow] }
  }
  return ""
}

# {net {port children}} of both trees, the children being the input pins of
# the clock cells that the net drives
proc clock_tree {} {
  set block [ord::get_db_block]
  set tree {}
  foreach port {vclk cfg_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set children {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] || ![clock_cell $iterm]} continue
        set below [child_net $iterm]
        if {$below eq "NULL"} continue
        lappend children $iterm
        lappend pending $below
      }
      dict set tree [$net getName] [list $port $children]
    }
  }
  return $tree
}

# {net arrival} of every leaf net, the mean of its registers
proc leaf_groups {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set time [slow_arrival $pin]
    if {$time ne ""} { dict lappend times [$net getName] $time }
  }
  set groups {}
  dict for {name values} $times {
    dict set groups $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $groups
}

# Earliest and latest register of the lanes, and their pins' spread
proc lane_span {lane_min lane_max} {
  set times {}
  foreach cell [get_cells -filter "ref_name == vrob_lane" *] {
    lappend times [slow_arrival [get_pins -of_objects $cell -filter "name == vclk"]]
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  return [list [expr {$first + $lane_min}] [expr {$last + $lane_max}] $first $last]
}

# Earliest and latest group below a net, kept in ::branch_span
proc branch_span {tree groups name} {
  if {[dict exists $::branch_span $name]} { return [dict get $::branch_span $name] }
  set times {}
  if {[dict exists $groups $name]} { lappend times [dict get $groups $name] }
  if {[dict exists $tree $name]} {
    foreach child [lindex [dict get $tree $name] 1] {
      lappend times {*}[branch_span $tree $groups [[child_net $child] getName]]
    }
  }
  set span {}
  if {[llength $times]} { set span [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] }
  dict set ::branch_span $name $span
  return $span
}

# ---------------------------------------------------------------------------
# Buffers ahead of one pin
# ---------------------------------------------------------------------------
proc clock_buffer_before {iterm master x y} {
  set block [ord::get_db_block]
  if {![info exists ::clock_buffer_count]} { set ::clock_buffer_count 0 }
  set number [incr ::clock_buffer_count]
  set inst [odb::dbInst_create $block $master clock_balance_buffer_$number]
  set output [odb::dbNet_create $block clock_balance_net_$number]
  $output setSigType CLOCK
  set input [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# The buffers are spread evenly along the wire from the pin's driver, so that
# the nets between them are long enough for the trunk layers. Where the wire
# is too short for that, they are laid out 5 um apart along the row from
# the driver towards the pin, or away from it where the die ends first. The
# cfg_clk root took 16 steps on a 38 um wire, and side by side their nets
# spanned up to 1.6 um, past the 1 um that a pin escape may run off the
# trunk layers.
proc delay_pin {iterm count master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x0 y0
  } else {
    set box [[lindex [[$iterm getNet] getBTerms] 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
  }
  lassign [$iterm getAvgXY] found x1 y1
  set spacing [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / ($count + 1)}]
  set direction [expr {$x1 >= $x0 ? 1 : -1}]
  set die [[ord::get_db_block] getDieArea]
  set end [expr {$x0 + $direction * ($count + 1) * 5 * $units}]
  if {$end < [$die xMin] || $end > [$die xMax]} { set direction [expr {-$direction}] }
  for {set i 1} {$i <= $count} {incr i} {
    if {$spacing >= 4 * $units} {
      set fraction [expr {double($i) / ($count + 1)}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    } else {
      set x [expr {$x0 + $direction * $i * 5 * $units}]
      set y $y0
    }
    clock_buffer_before $iterm $master $x $y
  }
}

proc remove_orphans {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
  return $removed
}

# ---------------------------------------------------------------------------
# East foot branch
# ---------------------------------------------------------------------------
# The tree builder reaches the dispatch and retire registers at the foot of
# the east column through a branch that first runs west, about 590 ps at the
# slow corner. Groups past the window get a branch of their own from the
# port, along the north edge and down the column: one BUFx12 for every
# 70 um of trunk, and a BUFx8 or BUFx12 last stage by the leaf buffers that
# it drives.
set east_reach 70.0
set east_leaf_limit 8
set east_last_small [$db findMaster BUFx8_ASAP7_75t_L]

# Its trunk is routed on M6 and M7 and comes earlier than this stage's
# estimate. Run 14's express chain on the same placement read 507.8 ps here
# and 441.1 ps routed, 9.5 ps a stage, and M6 in place of M5 for the
# estimate took off only 3 ps a stage. The branch is timed with that
# correction and brought by delay buffers at its root to the vclk mean,
# within the window. The branch carries the dispatch input registers, and
# at the window's middle they were clocked up to 56 ps after the mean at FF
# in top run 21, which took 727 hold buffers on the dispatch inputs.
set trunk_correction 9.5e-12

estimate_parasitics -placement
set tree [clock_tree]
set groups [leaf_groups]
lassign [lane_span $lane_min $lane_max] lane_early lane_late
set high [expr {$lane_early + $skew_limit - $margin}]
set late {}
dict for {name time} $groups {
  if {[dict exists $tree $name] && [lindex [dict get $tree $name] 0] eq "vclk" && $time > $high - $margin} {
    lappend late [cell_input [[[$block findNet $name] getFirstOutput] getInst]]
  }
}
set ::east_groups {}
if {[llength $late]} {
  set x 0
  set y 0
  foreach iterm $late {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set centre_x [expr {$x / [llength $late]}]
  set centre_y [expr {$y / [llength $late]}]
  set port_box [[$block findBTerm vclk] getBBox]
  set start_x [$port_box xMin]
  set start_y [expr {[$port_box yMin] - 2 * $units}]
  set along [expr {abs($centre_x - $start_x)}]
  set length [expr {$along + abs($start_y - $centre_y)}]
  set count [expr {max(1, int(ceil($length / ($east_reach * $units))))}]
  set input [[$block findBTerm vclk] getNet]
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / $count}]
    if {$distance <= $along} {
      set x [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * $distance}]
      set y $start_y
    } else {
      set x $centre_x
      set y [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * ($distance - $along)}]
    }
    set master $trunk_cell
    if {$i == $count && [llength $late] <= $east_leaf_limit} { set master $east_last_small }
    set inst [odb::dbInst_create $block $master east_branch_$i]
    set output [odb::dbNet_create $block east_branch_net_$i]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $late {
    dict set ::east_groups [[child_net $iterm] getName] 1
    $iterm disconnect
    $iterm connect $input
  }
  set removed [remove_orphans]
  utl::info FLW 934 [format "%d late groups moved to the east foot branch, %.0f um in %d stages, %d tree buffers removed" \
    [llength $late] [expr {double($length) / $units}] $count $removed]

  # Branch arrival, corrected for its trunk
  estimate_parasitics -placement
  set times {}
  dict for {name time} [leaf_groups] {
    if {[dict exists $::east_groups $name]} { lappend times $time }
  }
  set estimate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set east_time [expr {$estimate - $count * $trunk_correction}]
  set groups [leaf_groups]
  lassign [lane_span $lane_min $lane_max] lane_early lane_late
  set vclk_mean [expr {[mean_clock_arrival vclk slow] * 1e-12}]
  set high [expr {$lane_early + $skew_limit - $margin}]
  set low [expr {min(max($lane_late - $skew_limit + $margin + $route_drift, $vclk_mean - $port_lead), $high - $step)}]
  set target [expr {min(max($vclk_mean, $low), $high)}]
  set steps [expr {max(0, int(round(($target - $east_time) / $step)))}]
  if {$steps} {
    delay_pin [[$block findInst east_branch_1] findITerm A] $steps $step_cell
    estimate_parasitics -placement
  }
  utl::info FLW 936 [format "east foot branch %.1f ps estimated, %.1f ps corrected, %d delay buffers for the target %.1f ps" \
    [expr {$estimate * 1e12}] [expr {$east_time * 1e12}] $steps [expr {$target * 1e12}]]
}

# ---------------------------------------------------------------------------
# Lanes delayed to the latest group
# ---------------------------------------------------------------------------
set lane_root [[$block findInst lane_clock_root] findITerm A]
for {set round 0} {$round < 8} {incr round} {
  set groups [leaf_groups]
  lassign [lane_span $lane_min $lane_max] lane_early lane_late pin_early pin_late
  set latest 0
  dict for {name time} $groups {
    if {![dict exists $::east_groups $name]} { set latest [expr {max($latest, $time)}] }
  }
  set high [expr {$lane_early + $skew_limit - $margin}]
  utl::info FLW 935 [format "lane pins %.1f to %.1f ps, lane registers %.1f to %.1f ps, latest group %.1f ps" \
    [expr {$pin_early * 1e12}] [expr {$pin_late * 1e12}] [expr {$lane_early * 1e12}] [expr {$lane_late * 1e12}] \
    [expr {$latest * 1e12}]]
  if {$latest <= $high} break
  delay_pin $lane_root [expr {max(1, int(ceil(($latest - $high) / $step)))}] $trunk_cell
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Early groups delayed on their highest branch
# ---------------------------------------------------------------------------
# A branch is delayed when every group below it is early, by as many steps
# as bring its earliest group to the middle of the window and none past it.
proc lift_branch {tree groups net applied low} {
  foreach child [lindex [dict get $tree $net] 1] {
    if {[[$child getInst] getName] eq "lane_clock_root"} continue
    set below [[child_net $child] getName]
    set span [branch_span $tree $groups $below]
    if {![llength $span]} continue
    lassign $span earliest latest
    set need [expr {$low - $earliest - $applied}]
    set room [expr {$::window_high - $latest - $applied}]
    set added 0
    if {$need > 0 && $room >= 0.7 * $::balance_step} {
      set count [expr {max(1, int(round(($need + ($::window_high - $low) / 2) / $::balance_step)))}]
      while {$count > 1 && $count * $::balance_step > $room} { incr count -1 }
      delay_pin $child $count $::balance_cell
      incr ::balance_buffers $count
      set added [expr {$count * $::balance_step}]
    }
    lift_branch $tree $groups $below [expr {$applied + $added}] $low
  }
}

set ::balance_step $step
set ::balance_cell $step_cell
set ::balance_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set tree [clock_tree]
  set groups [dict filter [leaf_groups] script {name time} { expr {![dict exists $::east_groups $name]} }]
  lassign [lane_span $lane_min $lane_max] lane_early lane_late
  set vclk_mean [expr {[mean_clock_arrival vclk slow] * 1e-12}]
  set ::window_high [expr {$lane_early + $skew_limit - $margin}]
  set ::window_low [expr {min(max($lane_late - $skew_limit + $margin + $route_drift, $vclk_mean - $port_lead), $::window_high - $step)}]
  set cfg_low [expr {max($::window_low, $vclk_mean - $cfg_lead)}]
  set early 0
  dict for {name time} $groups {
    if {![dict exists $tree $name]} continue
    set low [expr {[lindex [dict get $tree $name] 0] eq "cfg_clk" ? $cfg_low : $::window_low}]
    if {$time < $low} { incr early }
  }
  set times [dict values $groups]
  utl::info FLW 925 [format "round %d: %d groups from %.1f to %.1f ps, %d early for the window %.1f to %.1f ps" \
    $round [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
    $early [expr {$::window_low * 1e12}] [expr {$::window_high * 1e12}]]
  if {!$early} break

  set before $::balance_buffers
  set ::branch_span {}
  lift_branch $tree $groups [[[$block findBTerm vclk] getNet] getName] 0.0 $::window_low
  lift_branch $tree $groups [[[$block findBTerm cfg_clk] getNet] getName] 0.0 $cfg_low
  if {$::balance_buffers == $before} break
  estimate_parasitics -placement
}
utl::info FLW 926 "$::balance_buffers balance buffers in $round rounds"
