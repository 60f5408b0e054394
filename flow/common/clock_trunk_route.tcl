# ===========================================================================
# clock_trunk_route.tcl  Clock trunks routed first and held on their layers
# ===========================================================================
# The detailed router treats the global router's layers as a preference.
# Near pins it ran trunk wires on M2 to M4 for several microns, and it rips
# trunks up with every other net. Trunks are therefore routed alone once
# the tree is built, while the routes are free, and held as special wiring,
# which the routers never touch, until the rest is routed. Their cells stay
# locked from then on. The router does not hold new wires to end-of-line
# and corner rules against special wiring, so the lane's ECO routes once
# more with the trunks as ordinary wires, which it keeps.
#
# The detailed router reads the database once a session, at its first
# command (pin_access included), and ignores later changes to special
# flags. Routing alone and holding must therefore precede any router
# command in the session.

# Trunk nets
# A clock net from a clock port through buffers, inverters and clock gates
# that reaches no register or memory clock pin. The clock pins of the
# partitions named end a trunk.
proc clock_trunk_nets {block {partitions {}}} {
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  set seen {}
  set trunks {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {$name in $partitions} {
        continue
      } elseif {[$master isBlock] || (![string match ICG* $name] && [$master isSequential])} {
        set register 1
      } elseif {[regexp {^(BUF|INV|HB|CKINV|ICG)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {!$register} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Trunks alone
# Every other signal net is marked special for the routers, so that only
# the trunks are routed, globally on the clock layers and then in detail.
proc route_clock_trunks {block trunks report {apart 0}} {
  set trunk_names {}
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set hidden {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend hidden $net
  }
  # The stage has dropped the routing layer settings, which the floorplan
  # stored in the database.
  set tech [ord::get_db_tech]
  set lowest [$block getMinRoutingLayer]
  set trunk_lowest [[$tech findLayer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]] getRoutingLevel]
  set lowest_name [[$tech findRoutingLayer $lowest] getName]
  set highest_name [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set_routing_layers -signal $lowest_name-$highest_name -clock $::env(CLOCK_TRUNK_LAYERS)

  # Layers below the trunk layers are blocked but for a window round each
  # pin, so that wires there stay pin escapes. Left free, the router ran
  # jogs of up to 8 um on M4 between the pin stacks and free M5 tracks.
  # Windows of 0.6 um round the pin centres left violations that the router
  # did not clear. Windows of the pin's box and 0.3 um all round let lane
  # run 11 lay 14 wires of up to 1.6 um on M2 and M4, along a long pin or
  # across the windows of neighbouring pins, where the yield rule allows
  # escapes of 1 um. A window is therefore at most 0.9 um on a side.
  # CLOCK_TRUNK_WINDOW can give another margin and side (um).
  lassign {0.3 0.9} margin side
  if {[info exists ::env(CLOCK_TRUNK_WINDOW)]} {
    lassign $::env(CLOCK_TRUNK_WINDOW) margin side
  }
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int($side * $units / 2)}]
  set margin [expr {int($margin * $units)}]
  set windows {}
  set pins {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set half_x [expr {min([$box dx] / 2 + $margin, $reach)}]
      set half_y [expr {min([$box dy] / 2 + $margin, $reach)}]
      lappend windows [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$apart} {
    set windows [windows_apart $windows $pins [lmap net $trunks {llength [$net getITerms]}] [expr {int(0.06 * $units)}]]
  }
  set blocked {}
  for {set level $lowest} {$level < $trunk_lowest} {incr level} {
    set layer [$tech findRoutingLayer $level]
    foreach box [free_of_windows [$block getCoreArea] $windows] {
      lappend blocked [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  utl::info FLW 945 "[llength $windows] pin windows, [llength $blocked] obstructions below the trunk layers"

  # The router's memory grows with every pass, so CLOCK_TRUNK_ITERATIONS
  # can stop it earlier.
  set iterations 30
  if {[info exists ::env(CLOCK_TRUNK_ITERATIONS)]} {
    set iterations $::env(CLOCK_TRUNK_ITERATIONS)
  }
  global_route
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $hidden {
    $net clearSpecial
  }
}

# Windows of one net kept apart
# Where the windows of two pins of one trunk meet, the router can join the
# pins below the trunk layers: lane run 25 ran clknet_leaf_120_vclk 1.31 um
# on M2 along the leaf buffer's output pin to the clock pin of a clock gate
# 0.14 um beside it, in every escape round. The escape rounds therefore cut
# such windows apart with a blocked gap of the given width (dbu), midway
# between the two pin boxes, across the axis on which the boxes lie further
# apart. Windows and pin boxes come in the order of the nets' pins, and
# counts gives the number of pins of each net. Pins less than the gap apart
# on both axes are left joined.
proc windows_apart {windows pins counts gap} {
  set first 0
  set half [expr {$gap / 2}]
  foreach count $counts {
    for {set i $first} {$i < $first + $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $first + $count} {incr j} {
        lassign [lindex $windows $i] ax0 ay0 ax1 ay1
        lassign [lindex $windows $j] bx0 by0 bx1 by1
        if {$ax0 >= $bx1 + $gap || $bx0 >= $ax1 + $gap || $ay0 >= $by1 + $gap || $by0 >= $ay1 + $gap} {
          continue
        }
        lassign [lindex $pins $i] px0 py0 px1 py1
        lassign [lindex $pins $j] qx0 qy0 qx1 qy1
        set apart_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
        set apart_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
        if {max($apart_x, $apart_y) <= $gap} {
          continue
        }
        # Index of the low and high coordinate on the axis cut
        if {$apart_x >= $apart_y} {
          lassign {0 2} low high
        } else {
          lassign {1 3} low high
        }
        if {[lindex $pins $i $high] <= [lindex $pins $j $low]} {
          lassign [list $i $j] below above
        } else {
          lassign [list $j $i] below above
        }
        set cut [expr {([lindex $pins $below $high] + [lindex $pins $above $low]) / 2}]
        lset windows $below $high [expr {min([lindex $windows $below $high], $cut - $half)}]
        lset windows $above $low [expr {max([lindex $windows $above $low], $cut + $half)}]
      }
    }
    incr first $count
  }
  return $windows
}

# Rectangles that cover an area less a set of windows
# The area is cut into bands at every window edge, and each band into the
# gaps between the windows that cross it. Equal bands in a row are merged.
proc free_of_windows {area windows} {
  set edges [list [$area yMin] [$area yMax]]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend edges [expr {max($y0, [$area yMin])}] [expr {min($y1, [$area yMax])}]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  set open {}
  set open_gaps ""
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom} {
        lappend spans [list $x0 $x1]
      }
    }
    set gaps {}
    set x [$area xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend gaps [list $x [expr {min($x0, [$area xMax])}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$area xMax]} {
      lappend gaps [list $x [$area xMax]]
    }
    if {$gaps eq $open_gaps} {
      continue
    }
    foreach gap $open_gaps {
      lappend boxes [list [lindex $gap 0] $open [lindex $gap 1] $bottom]
    }
    set open $bottom
    set open_gaps $gaps
  }
  foreach gap $open_gaps {
    lappend boxes [list [lindex $gap 0] $open [lindex $gap 1] [lindex $edges end]]
  }
  return $boxes
}

# Hold
# Each trunk's wires are copied into special wiring of the same net, which
# the router keeps as fixed shapes. The router deletes the ordinary wire of
# a special net, so the wire is detached and its id kept in a property of
# the net until release. The global route goes too, because a later
# session's router loads the guides of every net and crashed on those of a
# special one (signal 11 in mergeSegments).
proc hold_clock_trunks {block trunks} {
  set odd 0
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 941 "Clock trunk [$net getName] has no wire to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        # Direction 1 is horizontal and 2 vertical. The router takes the
        # shorter side as the width, so that side must be even.
        if {$x1 - $x0 > $y1 - $y0} {
          set direction 1
          set width [expr {$y1 - $y0}]
        } else {
          set direction 2
          set width [expr {$x1 - $x0}]
        }
        if {$width % 2} {
          incr odd
        }
        odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 STRIPE $direction
      }
    }
    odb::dbIntProperty_create $net held_wire [$wire getId]
    $wire detach
    $net setSpecial
    $net clearGuides
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  utl::info FLW 942 "[llength $trunks] clock trunk nets held, $odd shapes of odd width"
}

# Long escapes
# Held trunks whose wires below the trunk layers run longer than the yield
# rule's escape (1 um) or lie further than that from every pin of the net.
proc long_escape_nets {block} {
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set escape $units
  set trunk_lowest [[$tech findLayer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]] getRoutingLevel]
  set found {}
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net held_wire]
    if {$property eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [odb::dbWire_getWire $block [$property getValue]]
    set long 0
    while {!$long && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $trunk_lowest} {
          continue
        }
        set near 0
        foreach pin $pins {
          if {[$shape xMin] - $escape <= [$pin xMax] && [$pin xMin] <= [$shape xMax] + $escape &&
              [$shape yMin] - $escape <= [$pin yMax] && [$pin yMin] <= [$shape yMax] + $escape} {
            set near 1
            break
          }
        }
        if {!$near || max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) > $escape} {
          set long 1
          break
        }
      }
    }
    if {$long} {
      lappend found $net
    }
  }
  return $found
}

# Held trunks back to unrouted nets
proc unhold_clock_trunks {block nets} {
  foreach net $nets {
    set property [odb::dbIntProperty_find $net held_wire]
    odb::dbWire_destroy [odb::dbWire_getWire $block [$property getValue]]
    odb::dbProperty_destroy $property
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# Access points
# Access points that the router stored while the other nets were special
# crashed the next session's pin_access (signal 11 in setAccessPoint), so
# they are cleared and computed afresh there.
proc clear_access_points {block} {
  set classes {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    dict set classes [list [$inst getMaster] [$inst getPinAccessIdx]] 1
  }
  dict for {class unused} $classes {
    lassign $class master index
    if {$index >= 0} {
      $master clearPinAccess $index
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
      }
    }
  }
}

# Release
proc release_clock_trunks {block} {
  set released 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set property [odb::dbIntProperty_find $net held_wire]
    if {$property eq "NULL"} {
      utl::error FLW 943 "Special net [$net getName] is no held clock trunk"
    }
    set wire [odb::dbWire_getWire $block [$property getValue]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    odb::dbProperty_destroy $property
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    incr released
  }
  utl::info FLW 944 "$released clock trunk nets released"
}

# Trunk pins clear of the supply pairs
# A trunk pin under a supply pair of the lowest trunk layer reaches a free
# track of that layer only at the edge of its window, and the router left
# markers there against the blockage (top run 18: all 15 markers of the
# trunk pass, on 11 trunks, sat at pins under the M6 pairs). Each cell with
# such a pin moves to the nearest row that puts every one of its trunk pins
# at least the clearance (um) beyond the pair, and is then fixed for the
# legaliser, which moves its neighbours instead. The partitions named are
# left alone. Returns the cells moved.
proc supply_pair_bands {block layer_name gap} {
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        if {[$wire getDX] <= [$wire getDY]} continue
        lappend bands [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set merged {}
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band y0 y1
    if {[llength $merged] && $y0 - [lindex $merged end 1] <= $gap} {
      lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  return $merged
}

proc pin_in_bands {iterm bands clearance} {
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach band $bands {
    lassign $band y0 y1
    if {$y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 1
    }
  }
  return 0
}

proc clear_trunk_pins {block trunks clearance {partitions {}}} {
  set units [$block getDbUnitsPerMicron]
  set clearance [expr {int($clearance * $units)}]
  set layer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]
  set bands [supply_pair_bands $block $layer [expr {int(0.2 * $units)}]]

  # Cells with a trunk pin under a pair
  set trunk_names {}
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set cells {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $partitions || [[$inst getMaster] isBlock]} continue
      if {[pin_in_bands $iterm $bands $clearance]} {
        dict set cells [$inst getName] $inst
      }
    }
  }

  # Rows by height
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set blocks {}
  set fixed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    } elseif {[$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set moved {}
  set stuck {}
  dict for {name inst} $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $trunk_names [[$iterm getNet] getName]]} {
        lappend pins $iterm
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set placed 0
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5} {
      set ny [expr {$y + $step * $height}]
      if {![dict exists $rows $ny]} continue
      set inside ""
      foreach span [dict get $rows $ny] {
        lassign $span x0 x1 row_orient
        if {$x >= $x0 && $x + $width <= $x1} {
          set inside $row_orient
        }
      }
      if {$inside eq ""} continue
      set over 0
      foreach box $blocks {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $ny < [$box yMax] && $ny + $height > [$box yMin]} {
          set over 1
        }
      }
      if {[dict exists $fixed $ny]} {
        foreach span [dict get $fixed $ny] {
          lassign $span x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            set over 1
          }
        }
      }
      if {$over} continue
      $inst setOrient $inside
      $inst setLocation $x $ny
      set clear 1
      foreach iterm $pins {
        if {[pin_in_bands $iterm $bands $clearance]} {
          set clear 0
        }
      }
      if {$clear} {
        set placed 1
        break
      }
    }
    if {$placed} {
      $inst setPlacementStatus FIRM
      dict lappend fixed [lindex [$inst getLocation] 1] [list $x [expr {$x + $width}]]
      lappend moved $inst
    } else {
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend stuck $name
    }
  }
  utl::info FLW 955 "[llength $bands] supply pairs on $layer, [dict size $cells] trunk cells with a pin under one, [llength $moved] moved, [llength $stuck] not moved: $stuck"
  return $moved
}
