# ===========================================================================
# clock_gates.tcl  Clock gate drive and the nets that get trees
# ===========================================================================
# Gates drive their registers directly, so that their outputs stay leaf
# nets and only the tree above the gates is held to the trunk layers.
# Without CLOCK_GATE_SPLIT, a gate with more sinks than CLOCK_GATE_DIRECT
# keeps a tree of its own below it.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set direct_limit $::env(CLOCK_GATE_DIRECT)

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc drives_macro {sinks} {
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Groups of nearby sinks
# A group is halved across its longer side until it holds at most 'size'
# sinks and spans at most 'span' (half perimeter, database units).
proc sink_groups {sinks size span} {
  set points {}
  set x0 ""
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    if {$x0 eq ""} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && ($x1 - $x0) + ($y1 - $y0) <= $span)} {
    return [list $sinks]
  }
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  set groups {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set members {}
    foreach point $part {
      lappend members [lindex $point 0]
    }
    lappend groups {*}[sink_groups $members $size $span]
  }
  return $groups
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Gates split by location
# With CLOCK_GATE_SPLIT set, every gate but a memory's is copied once for
# each group of nearby registers, each copy placed at its group, and no
# gate keeps a tree. The entry gates' thirteen registers lay up to 37 um
# apart, which one gate drove with 179 ps of slew. Copies add no trunk net,
# where a tree below each gate added two, and every register then sits one
# gate below the same tree.
set split 0
if {[info exists ::env(CLOCK_GATE_SPLIT)] && $::env(CLOCK_GATE_SPLIT) > 0} {
  set group_size $::env(CLOCK_GATE_SPLIT)
  set group_span [expr {12 * $units}]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks [gate_sinks $net]
    if {[drives_macro $sinks]} {
      continue
    }
    set groups [sink_groups $sinks $group_size $group_span]
    set first 1
    foreach group $groups {
      lassign [centre $group] x y
      if {$first} {
        $inst setLocation $x $y
        set first 0
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$split"]
      set branch [odb::dbNet_create $block "[$net getName]_copy_$split"]
      $branch setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr split
    }
  }
}

# Gate size by load
# A memory clock pin (25 fF) takes ICGx8DC, which drives it with about
# 25 ps of slew at the typical corner.
set tree_nets {}
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9a-zA-Z]+_(ASAP7_75t_[A-Z]+)$} $master_name -> flavour]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [llength [gate_sinks $net]]
  if {[drives_macro [gate_sinks $net]]} {
    set size x8DC
  } elseif {$sinks > $direct_limit} {
    set size x4
  } elseif {$sinks > 8} {
    set size x3
  } else {
    set size x2
  }
  if {$sinks > $direct_limit} {
    lappend tree_nets [$net getName]
  }
  set target ICG${size}_$flavour
  if {$target ne $master_name} {
    $inst swapMaster [$db findMaster $target]
    incr resized
  }
}

# Clock roots
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend tree_nets [[$bterm getNet] getName]
    }
  }
}

# Tree options
# Dummy loads would leave nets with both clock cells and registers. The
# tree's default rule on root nets gave the global router overflows of
# about 180 tracks at each root, so the roots take the default rule.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr none -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "Clock gates: $split copies added, $resized resized, trees on [llength $tree_nets] nets"
