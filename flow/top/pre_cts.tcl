# ===========================================================================
# pre_cts.tcl  Set-up ahead of the top's clock tree
# ===========================================================================
source $::env(COMMON_DIR)/pre_cts.tcl

# Fence release
# The tree builder's buffers join no group, and the stage legalises them
# before any hook runs, so a buffer in the column would find no row that it
# may take within reach. The units stay where placement put them.
set block [ord::get_db_block]
set region [$block findRegion east_column]
if {$region ne "NULL"} {
  set group [$block findGroup east_column]
  set members [llength [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  utl::info FLW 943 "east column fence released, $members members"
}
