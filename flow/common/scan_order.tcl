# ===========================================================================
# scan_order.tcl  Scan chain order by clock arrival after the tree
# ===========================================================================
# A shift path whose capturing register is clocked later than its launching
# register needs that skew as delay, and the stitch before the tree cannot
# know the arrivals. Each chain is cut into runs of registers on one clock
# net, and the runs are reordered latest clock first within windows of
# SCAN_ORDER_WINDOW consecutive runs, so that most changes of branch go
# from a later branch to an earlier one while the chain keeps its course.
# Chains keep their registers, their length and their ports.

set block [ord::get_db_block]
set window 4
if {[info exists ::env(SCAN_ORDER_WINDOW)]} {
  set window $::env(SCAN_ORDER_WINDOW)
}

# Arrivals at the fast corner, where hold binds
set arrivals {}
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set corner [expr {[dict exists $corners fast] ? "fast" : [lindex [dict keys $corners] 0]}]
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners $corner]
  }
}

# SI pin that a net feeds
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $iterm]
    }
  }
  return {}
}

proc leads_to_port {iterm port} {
  set inst [$iterm getInst]
  for {set step 0} {$step < 8} {incr step} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set next ""
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} { set next [$load getInst] }
    }
    if {$next eq ""} { return 0 }
    set inst $next
  }
  return 0
}

proc run_arrival {run arrivals} {
  set times [lmap inst $run {dict get $arrivals [$inst getName]}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc gap {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains 0
set reordered 0
set rising_before 0
set rising_after 0
foreach input [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$input getName] -> chain]} continue
  set port "scan_out\[$chain\]"

  # Chain head: through the port buffers to the first SI pin. A scan input
  # that leads into a hardened block belongs to that block's own chain.
  set net [$input getNet]
  set head ""
  for {set step 0} {$step < 8} {incr step} {
    if {[llength [chain_next $net]]} {
      set head $net
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  if {$head eq ""} {
    set into_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set into_block 1 }
    }
    if {$into_block} continue
    utl::error FLW 971 "Scan chain $chain: no register behind scan_in\[$chain\]"
  }

  # Registers in chain order
  set flops {}
  set net $head
  while {[llength [set found [chain_next $net]]]} {
    set inst [[lindex $found 1] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      utl::error FLW 972 "Scan chain $chain does not end"
    }
  }
  set tail_net $net
  set tail_sink ""
  foreach iterm [$tail_net getITerms] {
    if {![$iterm isOutputSignal] && [leads_to_port $iterm $port]} { set tail_sink $iterm }
  }
  if {$tail_sink eq ""} {
    utl::error FLW 973 "Scan chain $chain: its last register does not reach $port through a buffer"
  }

  # Runs of registers on one clock net
  set runs {}
  set run {}
  set run_net ""
  foreach inst $flops {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    if {$clock_net ne $run_net && [llength $run]} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    set run_net $clock_net
  }
  lappend runs $run

  set ordered {}
  for {set start 0} {$start < [llength $runs]} {incr start $window} {
    set part [lrange $runs $start [expr {$start + $window - 1}]]
    set keyed [lmap run $part {list [run_arrival $run $arrivals] $run}]
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend ordered [lindex $entry 1]
    }
  }

  # Rising changes of branch before and after
  foreach {list counter} [list $runs rising_before $ordered rising_after] {
    for {set i 1} {$i < [llength $list]} {incr i} {
      if {[run_arrival [lindex $list $i] $arrivals] > [run_arrival [lindex $list [expr {$i - 1}]] $arrivals]} {
        incr $counter
      }
    }
  }

  # Registers in the new order, each run entered at its nearer end
  set sequence {}
  foreach run $ordered {
    if {[llength $sequence] && [gap [lindex $sequence end] [lindex $run end]] < [gap [lindex $sequence end] [lindex $run 0]]} {
      set run [lreverse $run]
    }
    lappend sequence {*}$run
  }
  if {[llength $sequence] != [llength $flops]} {
    utl::error FLW 974 "Scan chain $chain: reorder lost registers"
  }

  # Connect
  set previous $head
  foreach inst $sequence {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail_sink disconnect
  $tail_sink connect $previous
  incr reordered [llength $runs]
  incr chains
}
if {$chains == 0} {
  utl::error FLW 976 "No scan chain found"
}
utl::info FLW 977 "Scan order: $chains chains, $reordered runs, rising branch changes $rising_before before and $rising_after after"
