# ===========================================================================
# eco_procs.tcl  Legalisation and reroute of a top ECO round
# ===========================================================================
# Sourced by eco.tcl (round 1) and eco_round2.tcl (round 2).

# Legalise and reroute what a round changed
# Unchanged cells are locked around the legaliser, so that it moves only
# what the repair added or resized and the reroute stays small.
# ECO_REROUTE=touched takes the nets of new, resized or moved instances. A
# detailed route that stops on a pin without an access point (DRT-1231, a
# trial on run 11) is run again by make with ECO_REROUTE=all, which clears
# the stored access points and keeps only the global routes.
proc eco_place_route {block before extra_nets drc_report} {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    lappend changed $inst
  }
  source $::env(TOP_DIR)/pre_detail_place.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched $extra_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {$::env(ECO_REROUTE) eq "all"} {
    # The trunks routed alone lost their guides when they were held, so the
    # router would leave them open: they keep their wires
    set trunks {}
    foreach net [clock_trunk_nets $block vrob_lane] {
      dict set trunks [$net getName] 1
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && !([dict exists $trunks [$net getName]] && [$net getWire] ne "NULL")} {
        dict set touched [$net getName] $net
      }
    }
    clear_access_points $block
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 950 "ECO: [llength $changed] cells changed, [dict size $touched] nets rerouted ($::env(ECO_REROUTE))"
  global_route -end_incremental
  if {[dict size $touched]} {
    detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
  }
}

# Instances with their location and master
proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}
