# ===========================================================================
# head_timer_fill.tcl  Fill and supplies after the head timer ECO's route
# ===========================================================================
# Every fill cell of the start that no new cell covers comes back under its
# own name and place, so that only the covered ones count as removed, and
# the remaining gaps are filled afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_placed.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# New cells by row
set eco {}
set stream [open $::env(RESULTS_DIR)/6_0_eco_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "ECO cell $name is not in the routed database"
  }
  set box [$inst getBBox]
  dict lappend eco [$box yMin] [list [$box xMin] [$box xMax]]
}
close $stream

# Fill of the start
set restored 0
set covered 0
set stream [open $::env(RESULTS_DIR)/6_0_fill.txt]
while {[gets $stream line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $eco $y]} {
    foreach span [dict get $eco $y] {
      lassign $span left right
      if {$left < $x1 && $right > $x} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    incr covered
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
utl::info FLW 976 "fill: $restored cells of the start restored, $covered covered by the ECO"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The kit has no antenna rules, which this check confirms on the new wires
check_antennas -report_file $::env(REPORTS_DIR)/head_timer_antenna.rpt

write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_eco.sdc
