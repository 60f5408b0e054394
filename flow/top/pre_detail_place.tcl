# ===========================================================================
# pre_detail_place.tcl  Padding, lane overlap and fence ahead of legalisation
# ===========================================================================
source $::env(COMMON_DIR)/yield_rules.tcl
source $::env(TOP_DIR)/lane_clear.tcl

# Fence members
# Buffers from placement repair join no group, and the legaliser would push
# those in the column out to rows that it cannot reach, so every cell that
# stands inside the fence joins it.
set block [ord::get_db_block]
set region [$block findRegion east_column]
if {$region ne "NULL"} {
  set group [$block findGroup east_column]
  set box [lindex [$region getBoundaries] 0]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
    if {![[$inst getMaster] isCore]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  utl::info FLW 942 "$adopted cells inside the east column fence joined it"
}
