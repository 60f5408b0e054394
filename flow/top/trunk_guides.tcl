# ===========================================================================
# trunk_guides.tcl  Route guides of the clock trunks moved to M6 and M7
# ===========================================================================
# The global router leaves the top's clock trunks partly on M4 and M5: it
# takes a net to a lane's clock pin for a leaf, since the lane's view has a
# clock pin, and it does not hold even the root nets to the clock layers.
# Before detailed routing, every guide of a trunk net that spans more than
# one routing cell on another layer is moved to M6 (horizontal) or M7
# (vertical), with a stack of guides on M2 to M7 at both of its ends so that
# the pin stacks stay joined. A trunk net is a clock net whose loads are all
# buffers, inverters, clock gates or lane clock pins.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_layers {M6 M7}
set horizontal [$tech findLayer M6]
set vertical [$tech findLayer M7]

proc trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {!([$master isBlock] && $name eq "vrob_lane") && ![regexp {^(BUF|INV|HB|ICG)} $name]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# Each guide names the layer that it joins through a via
proc add_guide {net layer x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set joined [expr {[$layer getName] eq "M7" ? [$tech findLayer M6] : $above}]
  odb::dbGuide_create $net $layer $joined [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

set moved 0
set nets 0
foreach net [$block getNets] {
  if {![trunk_net $net]} continue
  incr nets
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getName] in $trunk_layers} continue
    set box [$guide getBox]
    set cell [expr {min([$box dx], [$box dy])}]
    if {max([$box dx], [$box dy]) <= $cell} continue

    # A run of routing cells: the same run on the trunk layer of its direction
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set along [expr {[$box dx] > [$box dy] ? $horizontal : $vertical}]
    odb::dbGuide_destroy $guide
    add_guide $net $along $x0 $y0 $x1 $y1
    if {[$box dx] > [$box dy]} {
      set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
    }
    # A full stack at both ends keeps the run joined to whatever met it
    foreach end $ends {
      foreach name {M2 M3 M4 M5 M6 M7} {
        add_guide $net [$tech findLayer $name] {*}$end
      }
    }
    incr moved
  }
}
utl::info FLW 930 "$moved guides of $nets clock trunk nets moved to M6 and M7"
