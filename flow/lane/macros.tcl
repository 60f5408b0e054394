# ===========================================================================
# macros.tcl  Status memory column and hold buffer band
# ===========================================================================
# The three status memories stand in one column at the east edge of the
# core, R0, so that their pins face the logic to the west. The column is
# centred on the core height and ordered by port from south to north
# (arith, load, store).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] {lindex $entry 1}]

# Placement grid
# The memory pins are 24 nm squares on a 48 nm grid of the macro's own.
# With the origin off the M4 and M5 tracks, every wire end overlapped its
# pin by a few nanometres and broke the rectangle and spacing rules (1,815
# markers left at the pins), so the origin is kept on the tracks of both
# layers as well as on the sites and rows.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    set t $y
    set y [expr {$x % $y}]
    set x $t
  }
  return [expr {$a / $x * $b}]
}
set tech [ord::get_db_tech]
set grid_x [lcm $site_width [[$tech findLayer M5] getPitch]]
set grid_y [lcm $row_height [[$tech findLayer M4] getPitch]]

# Column on the east edge, centred, at least eight rows apart
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set step [expr {(($macro_height + 8 * $row_height + $grid_y - 1) / $grid_y) * $grid_y}]
set column_height [expr {$step * ([llength $macros] - 1) + $macro_height}]
set x [expr {([$core xMax] - $macro_width) / $grid_x * $grid_x}]
set y [expr {([$core yMin] + ([$core dy] - $column_height) / 2) / $grid_y * $grid_y}]
set column_bottom $y

foreach inst $macros {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [expr {double($x) / $units}] [expr {double($y) / $units}] R0"
  incr y $step
}
set column_top [expr {$y - $step + $macro_height}]

# Hold buffer band
# The macro inputs need about 50 ps of hold at every corner. A soft
# blockage keeps the global placer's logic out of a 4 um band west of the
# column, and the repair steps then place hold buffers there, next to the
# pins.
set band [expr {int(4.0 * $units)}]
set halo [expr {int($::env(MACRO_ROWS_HALO_X) * $units)}]
set blockage [odb::dbBlockage_create $block \
  [expr {$x - $halo - $band}] [expr {$column_bottom - $halo}] \
  [expr {$x - $halo}] [expr {$column_top + $halo}]]
$blockage setSoft
