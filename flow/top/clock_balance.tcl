# ===========================================================================
# clock_balance.tcl  Leaf groups of both clocks delayed to one arrival
# ===========================================================================
# Skew is judged over the registers of both levels and both clocks, which
# the tree builder balances only roughly: the dispatch registers at the foot
# of the east column came 110 ps after the commit registers. Every leaf net
# of a tree is a group, whose arrival is the mean of its registers' arrivals
# at the slow corner, a lane counting its clock pin's arrival plus its own
# latency from its slow timing view. In rounds, a buffer is added at the head of
# each group that lies more than one buffer delay before the latest group, so
# that no group is carried far past it.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_L
set step 30e-12

# The lane counts at its latest register (its max clock tree path at the slow
# corner): its writeback and trim registers stand at its south edge, far from
# its clock pin, and are its latest. Counted at the middle of its paths, the
# lanes' writeback pins asked 2,297 hold repairs of up to 88 ps each.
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
  lappend paths $value
}
set lane_latency [expr {[lindex $paths 1] * $unit}]
utl::info FLW 928 [format "lane latency %.1f ps (clock tree paths %s)" [expr {$lane_latency * 1e12}] $paths]

# {key {net lane_pin seconds...}} of every leaf net of both trees. Each
# lane is a group of its own, because one leaf net of the macro tree can
# feed several lanes, which a buffer on the whole net would all delay.
proc leaf_arrivals {lane_latency} {
  set groups {}
  sta::worst_slack_cmd max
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
    if {[$master isBlock]} {
      set key "lane [get_full_name $pin]"
      set lane_pin $pin
      set extra $lane_latency
    } else {
      set key [$net getId]
      set lane_pin ""
      set extra 0.0
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $found {
      if {![dict exists $corners slow]} continue
      if {![dict exists $groups $key]} { dict set groups $key [list $net $lane_pin] }
      dict set groups $key [concat [dict get $groups $key] [expr {[dict get $corners slow] + $extra}]]
    }
  }
  set means {}
  dict for {key entry} $groups {
    set times [lrange $entry 2 end]
    lappend means [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] {*}[lrange $entry 0 1]]
  }
  return [lsort -real -index 0 $means]
}

set added 0
for {set round 0} {$round < 12} {incr round} {
  set arrivals [leaf_arrivals $lane_latency]
  utl::info FLW 925 [format "round %d: %d leaf groups from %.1f to %.1f ps" $round [llength $arrivals] \
    [expr {[lindex $arrivals 0 0] * 1e12}] [expr {[lindex $arrivals end 0] * 1e12}]]

  # The target stays at the first round's latest group, because a group that
  # a buffer carries past it would otherwise pull every other group along
  if {$round == 0} {
    set latest [lindex $arrivals end 0]
  }

  set count 0
  foreach entry $arrivals {
    lassign $entry time net lane_pin
    if {$time >= $latest - $step} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue

    # The buffer and its net take different names: insert_buffer numbers
    # both alike, and a net and a cell of one name stop Yosys reading the
    # final netlist.
    if {$lane_pin eq ""} {
      lassign [[$driver getInst] getLocation] x y
      insert_buffer -buffer_cell $delay_cell -net [$net getName] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_balance_buffer -net_name clock_balance_net
    } else {
      # A lane's buffer stands next to its clock pin and drives that pin
      # alone. At the macro tree's driver it added 105 ps through the long
      # wire against the 30 ps step.
      lassign [[sta::sta_to_db_pin $lane_pin] getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell -load_pins [list $lane_pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_balance_buffer -net_name clock_balance_net
    }
    foreach candidate [list [[[$driver getInst] findITerm Y] getNet] $net] {
      foreach iterm [$candidate getITerms] {
        if {[string match clock_balance* [[$iterm getInst] getName]]} {
          foreach pin [[$iterm getInst] getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} { [$pin getNet] setSigType CLOCK }
          }
        }
      }
    }
    incr count
  }
  if {!$count} break
  incr added $count
  estimate_parasitics -placement
}
utl::info FLW 926 "$added balance buffers in $round rounds"
