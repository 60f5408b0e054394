# ===========================================================================
# fences.tcl  Commit, dispatch and restart units fenced to the east column
# ===========================================================================
# Members are found by instance name, which synthesis keeps because the
# units keep their hierarchy. The fence holds through placement and is
# released ahead of the clock tree (flow/top/pre_cts.tcl).
source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set units {u_commit/ u_dispatch_input/ u_restart/}

# Column from the lane row's east halo to the core edge, above the port
# buffer strip, on the site and row grid
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set x0 [expr {int(ceil(round($::floorplan(column_x0) * $dbu) / double($site))) * $site}]
set y0 [expr {int(ceil(round($::floorplan(lane_y0) * $dbu) / double($row))) * $row}]
set x1 [expr {round($::floorplan(core_x1) * $dbu)}]
set y1 [expr {round($::floorplan(core_y1) * $dbu)}]

set region [odb::dbRegion_create $block east_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region east_column]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix $units {
    if {[string first $prefix $name] == 0} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {!$members} {
  utl::error FLW 940 "no instance of [join $units {, }] found for the east column fence"
}
utl::info FLW 941 [format "east column fence %.2f x %.2f um, %d cells" \
  [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $members]
