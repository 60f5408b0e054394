# ===========================================================================
# clock_balance.tcl  Leaf groups of both clocks delayed to one arrival
# ===========================================================================
# Skew is judged over the registers of both levels and both clocks, which
# the tree builder balances only roughly: the dispatch registers at the foot
# of the east column came 110 ps after the commit registers. Every leaf net
# of a tree is a group, whose arrival is the mean of its registers' arrivals
# at the slow corner, a lane counting its clock pin's arrival plus its own
# latency (LANE_LATENCY_PS). In rounds, a buffer is added at the head of
# each group that lies more than half a buffer before the latest group.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_L
set step 22e-12
set lane_latency [expr {$::env(LANE_LATENCY_PS) * 1e-12}]

# {net_id {net seconds...}} of every leaf net of both trees
proc leaf_arrivals {lane_latency} {
  set groups {}
  set sinks [sta::all_registers -clock_pins]
  foreach cell [get_cells -filter "ref_name == vrob_lane" *] {
    lappend sinks [get_pins -of_objects $cell -filter "name == vclk"]
  }
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set extra [expr {[$master isBlock] ? $lane_latency : 0.0}]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $found {
      if {![dict exists $corners slow]} continue
      set key [$net getId]
      if {![dict exists $groups $key]} { dict set groups $key [list $net] }
      dict set groups $key [concat [dict get $groups $key] [expr {[dict get $corners slow] + $extra}]]
    }
  }
  set means {}
  dict for {key entry} $groups {
    set times [lrange $entry 1 end]
    lappend means [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $entry 0]]
  }
  return [lsort -real -index 0 $means]
}

set added 0
for {set round 0} {$round < 12} {incr round} {
  set arrivals [leaf_arrivals $lane_latency]
  set latest [lindex $arrivals end 0]
  utl::info FLW 925 [format "round %d: %d leaf groups from %.1f to %.1f ps" $round [llength $arrivals] \
    [expr {[lindex $arrivals 0 0] * 1e12}] [expr {$latest * 1e12}]]

  set count 0
  foreach entry $arrivals {
    lassign $entry time net
    if {$time >= $latest - $step / 2} break
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [$net getName] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clock_balance -net_name clock_balance
    set buffer [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr count
  }
  if {!$count} break
  incr added $count
  estimate_parasitics -placement
}
utl::info FLW 926 "$added balance buffers in $round rounds"
