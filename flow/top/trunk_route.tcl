# ===========================================================================
# trunk_route.tcl  Clock trunks of the top routed alone and held
# ===========================================================================
# Left to the detailed router with every other net, the top's trunks kept
# M5 jogs between M6 tracks and escapes of up to 3 um on M2 to M5 beside
# the lane row (top run 16), although their guides lay on M6 and M7. They
# are therefore routed alone once the tree is built, with M2 to M5 blocked
# but for a window round each pin, and held as special wiring until the
# rest is routed. The step runs on the tree database in a session of its
# own, after the tree stage, so that it reads the lane tree and balance
# buffers of the stage's last hook.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. common clock_trunk_route.tcl]
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# Trunks held already
foreach net [$block getNets] {
  if {[odb::dbIntProperty_find $net held_wire] ne "NULL"} {
    utl::info FLW 948 "Clock trunks of 4_cts.odb are held already"
    exit
  }
}

# Route alone
# The lanes' clock pins end a trunk, as in the yield rule's check.
set trunks [clock_trunk_nets $block vrob_lane]

# Trunk pins clear of the M6 supply pairs
# CLOCK_TRUNK_PIN_CLEARANCE (um) is the distance that a trunk pin's centre
# keeps from a pair. The moved cells are fixed while the legaliser makes
# room for them. (The legaliser's hooks set a variable 'moved' of their own.)
set clearance 0.1
if {[info exists ::env(CLOCK_TRUNK_PIN_CLEARANCE)]} {
  set clearance $::env(CLOCK_TRUNK_PIN_CLEARANCE)
}
set pin_moved [clear_trunk_pins $block $trunks $clearance vrob_lane]
if {[llength $pin_moved]} {
  source $::env(TOP_DIR)/pre_detail_place.tcl
  detailed_placement
  foreach inst $pin_moved {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
set report $::env(REPORTS_DIR)/4_trunks_drc.rpt
route_clock_trunks $block $trunks $report

# Trunks with markers
# Before the pins were cleared of the supply pairs, pins under them left
# markers that the router did not clear inside the windows (11 trunks in top
# run 18). A trunk that still keeps markers loses its wires and is routed
# with every other net, on the guides of trunk_guides.tcl. Their guides from this
# pass go too, since the escape rounds' router stops on the guides of a net
# that it sees as special (DRT-0218).
set marked {}
set stream [open $report]
foreach name [regexp -all -inline {net:(\S+)} [read $stream]] {
  if {![string match net:* $name]} {
    dict set marked $name 1
  }
}
close $stream
set held {}
set released {}
foreach net $trunks {
  if {[dict exists $marked [$net getName]] || [$net getWire] eq "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    lappend released [$net getName]
  } else {
    lappend held $net
  }
}
utl::info FLW 949 "[llength $released] clock trunks with markers left to the detailed route: $released"

# Hold
hold_clock_trunks $block $held
clear_access_points $block
write_db $::env(RESULTS_DIR)/4_cts.odb
