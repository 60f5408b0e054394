# ===========================================================================
# pins.tcl  Lane pin placement
# ===========================================================================
# Runs after the power grid, so that M5 pins keep off the M5 straps.
# South edge: writeback and trim ports on M5, in the register file's order.
# North edge: spine ports alternating on M3 and M5, and vclk on M6 at the
# middle, the one layer that the clock trunk rules of both levels allow.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pin order
set order_file $::env(OBJECTS_DIR)/lane_pin_order.tcl
exec $::env(PYTHON_EXE) [file join [file dirname [file normalize [info script]]] pin_order.py] \
  $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) > $order_file
source $order_file

# Free tracks of a layer
# Tracks under a supply strap of the layer, widened by a track pitch, are
# left out.
proc free_tracks {block tech layer_name} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend blocked [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
      }
    }
  }
  set free {}
  foreach x [$grid getGridX] {
    set clear 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

# Spread pins over free tracks
# Pin i takes the first free track at or after its even share of the span,
# so order is kept and no two pins share a track.
proc spread {pins layers span_min span_max edge_y block tech} {
  set units [$block getDbUnitsPerMicron]
  set count [llength $pins]
  set next {}
  foreach layer_name [lsort -unique $layers] {
    dict set tracks $layer_name [free_tracks $block $tech $layer_name]
    dict set next $layer_name 0
  }
  for {set i 0} {$i < $count} {incr i} {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set target [expr {$span_min + ($i + 0.5) * ($span_max - $span_min) / $count}]
    set free [dict get $tracks $layer_name]
    set index [dict get $next $layer_name]
    while {$index < [llength $free] && [lindex $free $index] < $target} {
      incr index
    }
    if {$index >= [llength $free]} {
      utl::error FLW 906 "No free $layer_name track left for [lindex $pins $i]"
    }
    set x [lindex $free $index]
    dict set next $layer_name [expr {$index + 2}]
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $units}]
    place_pin -pin_name [lindex $pins $i] -layer $layer_name \
      -location [list [expr {double($x) / $units}] $edge_y] \
      -pin_size [list $width 0.4] -force_to_die_boundary
  }
}

set margin [expr {2 * $units}]
set span_min [expr {[$die xMin] + $margin}]
set span_max [expr {[$die xMax] - $margin}]
set south_y [expr {double([$die yMin]) / $units}]
set north_y [expr {double([$die yMax]) / $units}]

# South edge
spread $south_pins {M5} $span_min $span_max $south_y $block $tech

# North edge
# A gap of 2 um at the middle is left for vclk.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half [expr {[llength $north_pins] / 2}]
spread [lrange $north_pins 0 [expr {$half - 1}]] {M3 M5} $span_min [expr {$middle - $units}] $north_y $block $tech
spread [lrange $north_pins $half end] {M3 M5} [expr {$middle + $units}] $span_max $north_y $block $tech

# Clock
# place_pin would push a pin on a horizontal layer to the east or west edge,
# so this one is placed without -force_to_die_boundary, its M6 shape just
# inside the north edge.
set clock_height 0.096
place_pin -pin_name [lindex $clock_pins 0] -layer M6 \
  -location [list [expr {double($middle) / $units}] [expr {$north_y - $clock_height / 2}]] \
  -pin_size [list 0.4 $clock_height]
