# ===========================================================================
# m7_reserve.tcl  Routing obstructions over the SoC's M7 bands
# ===========================================================================
# Each band covers tracks 48 to 63 of a 64-track group, counted from the die's
# west edge. It is drawn as the wire extent of those tracks, so the router's
# spacing rule keeps its own wires, vias and landings off them.
source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDefUnits]
set die [$block getDieArea]

set count 0
foreach band $::floorplan(m7_bands) {
  lassign $band x0 x1
  odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] [$die yMin] \
    [expr {round($x1 * $dbu)}] [$die yMax]
  incr count
}
utl::info FLW 910 "reserved $count M7 bands for the cluster buses"
