# ===========================================================================
# footprint.tcl  Lane row, channels and block pins of vrob
# ===========================================================================
source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# ---------------------------------------------------------------------------
# Lanes, 0 to 7 west to east, R0
# ---------------------------------------------------------------------------
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vrob_lane"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    utl::error FLW 901 "lane instance [$inst getName] carries no index"
  }
  lappend lanes [list $index $inst]
}
if {[llength $lanes] != 8} {
  utl::error FLW 902 "expected 8 vrob_lane instances, found [llength $lanes]"
}
set lanes [lsort -integer -index 0 $lanes]

foreach entry $lanes {
  lassign $entry index inst
  set x $::floorplan(lane_x$index)
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $::floorplan(lane_y0)]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Channels between lanes stay free of cells
# ---------------------------------------------------------------------------
set lane_top [expr {$::floorplan(lane_y0) + $::floorplan(lane_height)}]
for {set index 0} {$index < 7} {incr index} {
  set x0 [expr {$::floorplan(lane_x$index) + $::floorplan(lane_width)}]
  set x1 $::floorplan(lane_x[expr {$index + 1}])
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $::floorplan(lane_y0)] [to_dbu $x1] [to_dbu $lane_top]
}

# ---------------------------------------------------------------------------
# Block pins
# ---------------------------------------------------------------------------
set ::placed_pins [dict create]

proc place_block_pin {name layer x edge} {
  set y [expr {$edge eq "south" ? 0.0 : $::floorplan(die_height)}]
  set width [expr {$layer eq "M7" ? 0.032 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width 0.3] -force_to_die_boundary
  dict set ::placed_pins $name 1
}

# M5 tracks lie at 0.012 + 0.048 k
proc on_m5_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

# Ports in bus order, bit 0 first
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
  }
  return $found
}

proc spread {names layer x0 x1 edge} {
  set count [llength $names]
  if {!$count} return
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    if {$layer eq "M5"} { set x [on_m5_track $x] }
    place_block_pin $name $layer $x $edge
    incr index
  }
}

# Lane spans: each port bit over the lane pin that its net reaches
foreach entry $lanes {
  set inst [lindex $entry 1]
  set lane_y [lindex [$inst getLocation] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMin] - $lane_y > [to_dbu 1.0]} continue
    foreach bterm [$net getBTerms] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_block_pin [$bterm getName] M5 $x south
    }
  }
}

# East end of the south edge: dispatch, then retire and restart
set east [ports_matching {disp_valid* disp_ready disp_tag* disp_vstart* disp_vl*
  retire_valid* retire_tag* restart_valid restart_tag* restart_element*}]
spread $east M5 [expr {$::floorplan(column_x0) + 1.0}] [expr {$::floorplan(core_x1) - 1.0}] south

# Clocks on M7, in free tracks at the middle of the north edge
place_block_pin vclk M7 $::floorplan(vclk_x) north
place_block_pin cfg_clk M7 $::floorplan(cfg_clk_x) north

# Scan chains over the lanes that they run through, the top's own over the column
foreach entry $lanes {
  lassign $entry index inst
  set names {}
  for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set x0 $::floorplan(lane_x$index)
  spread $names M5 [expr {$x0 + 2.0}] [expr {$x0 + 10.0}] north
}
set names {}
for {set chain 32} {$chain < 36} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend names scan_en
spread $names M5 [expr {$::floorplan(column_x0) + 2.0}] [expr {$::floorplan(column_x0) + 12.0}] north

# AXI4-Lite and resets east of the clock entry
set config [ports_matching {vrst_n cfg_rst_n axil_aw* axil_w* axil_b* axil_ar* axil_r*}]
set x0 [expr {$::floorplan(vclk_x) + 6.0}]
spread $config M5 $x0 [expr {$x0 + 0.192 * [llength $config]}] north

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  if {![dict exists $::placed_pins [$bterm getName]]} {
    utl::error FLW 903 "block pin [$bterm getName] has no place in the floorplan"
  }
}
utl::info FLW 904 "placed [llength $lanes] lanes and [dict size $::placed_pins] block pins"
