# ===========================================================================
# macros.tcl  Status memory column and hold buffer band
# ===========================================================================
# The three status memories stand in one column against the east edge of
# the core, R0, so that their pins face the logic to the west. The column
# is centred on the core height and ordered by port from south to north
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

# Column on the east edge, on the site and row grid
set gap [expr {8 * $row_height}]
set column_height [expr {-$gap}]
foreach inst $macros {
  incr column_height [expr {[[$inst getMaster] getHeight] + $gap}]
}
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set x [expr {[$core xMin] + ([$core xMax] - $macro_width - [$core xMin]) / $site_width * $site_width}]
set y [expr {[$core yMin] + ([$core dy] - $column_height) / 2 / $row_height * $row_height}]
set column_bottom $y

foreach inst $macros {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [expr {double($x) / $units}] [expr {double($y) / $units}] R0"
  incr y [expr {[[$inst getMaster] getHeight] + $gap}]
}
set column_top [expr {$y - $gap}]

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
