# ===========================================================================
# lane_clear.tcl  Cells over the lane row moved to the nearest rows
# ===========================================================================
# Timing repair puts buffers along a net's straight line, and the nets
# between the east column and the north strip cross lane 7. The legaliser
# looks only 27 um around a cell, less than half a lane, so each cell that
# stands over the lane row (lanes, halos and channels) is first moved to the
# nearest point of the rows beside it: the port buffer strip, the north
# strip or the east column. A fence member goes only to the column.
source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# Lane row and the row areas around it
set row_x0 [to_dbu [expr {$::floorplan(lane_x0) - $::floorplan(row_halo_x)}]]
set row_x1 [to_dbu $::floorplan(column_x0)]
set row_y0 [to_dbu [expr {$::floorplan(lane_y0) - $::floorplan(row_halo_y)}]]
set row_y1 [to_dbu $::floorplan(strip_y0)]
set row [to_dbu 0.27]
set site [to_dbu 0.054]

set core_x0 [to_dbu $::floorplan(core_x0)]
set core_y0 [to_dbu $::floorplan(core_y0)]
set core_x1 [to_dbu $::floorplan(core_x1)]
set core_y1 [to_dbu $::floorplan(core_y1)]
set column_x0 [to_dbu $::floorplan(column_x0)]
set areas [dict create \
  south  [list $core_x0 $core_y0 $core_x1 [expr {$row_y0 - $row}]] \
  north  [list $core_x0 $row_y1 [expr {$column_x0 - $site}] [expr {$core_y1 - $row}]] \
  column [list $column_x0 [to_dbu $::floorplan(lane_y0)] [expr {$core_x1 - $site}] [expr {$core_y1 - $row}]]]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isFixed] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {$x < $row_x0 || $x >= $row_x1 || $y < $row_y0 || $y >= $row_y1} continue

  # Nearest area, the column alone for a fence member
  set member [expr {[$inst getGroup] ne "NULL"}]
  set best ""
  dict for {name box} $areas {
    if {$member && $name ne "column"} continue
    lassign $box x0 y0 x1 y1
    set to_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    set to_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $to_x $to_y]
    }
  }
  lassign $best distance to_x to_y
  $inst setLocation [expr {$to_x / $site * $site}] [expr {$to_y / $row * $row}]
  incr moved
}
utl::info FLW 945 "$moved cells over the lane row moved to the nearest rows"
