# ===========================================================================
# pdn.tcl  Top-level supply grid, M1 to M9, and lane taps
# ===========================================================================
source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Cell straps, cut at the lanes
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.54

# M7 straps only in the free part of each 64-track group
add_pdn_stripe -grid top -layer M7 -width $::floorplan(m7_strap_width) \
  -spacing [expr {$::floorplan(m7_vdd_offset) - $::floorplan(m7_vss_offset) - $::floorplan(m7_strap_width)}] \
  -pitch [expr {2 * $::floorplan(m7_group_width)}] -offset $::floorplan(m7_vss_offset) -starts_with GROUND

# Supply layers
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Lanes: their M6 supply pins under the M7 straps
# ---------------------------------------------------------------------------
# North and south, the core grid is cut only half a row from the lanes: the
# strips' outer rails lie on the row halo's edge, and a cut to the full halo
# left the first row above the lanes with its VSS rail fed from the east
# column alone (top run 11, VSS drop 259.8%).
set pdn_halo_y [expr {$::floorplan(row_halo_y) / 2}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vrob_lane \
  -halo "$::floorplan(row_halo_x) $pdn_halo_y $::floorplan(row_halo_x) $pdn_halo_y"
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

