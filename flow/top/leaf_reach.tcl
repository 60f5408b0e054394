# ===========================================================================
# leaf_reach.tcl  Registers far from their leaf buffer moved to a nearer one
# ===========================================================================
# The tree builder can leave a register far from its leaf buffer: in top
# run 25 two spine registers hung 92 and 88 um from theirs, and sign-off read
# 84 ps of clock slew at TT against 60. Such a register moves to the nearest
# leaf buffer of the same tree. In top run 43 the move took both sinks of
# clkbuf_leaf_27_vclk_regs, which stood 60 um from either, and left the
# buffer driving nothing, as an unrouted trunk of the yield rule.
#
# move_far_sinks moves every sink that lies more than reach (um, Manhattan,
# cell origins) from its leaf buffer to the nearest leaf buffer, if nearer.
# With keep_one, the last sink of a leaf stays, with a warning, so that no
# buffer is left without loads on a routed tree. Returns the nets changed.
proc move_far_sinks {block reach keep_one} {
  set units [$block getDbUnitsPerMicron]
  set leaf_drivers {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_vclk_regs [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaf_drivers [list $net $x $y]
  }
  set moved_nets {}
  foreach entry $leaf_drivers {
    lassign $entry net x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set far [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($units)}]
      if {$far <= $reach} continue
      set nearest $net
      set nearest_far $far
      foreach other $leaf_drivers {
        lassign $other other_net other_x other_y
        set other_far [expr {(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / double($units)}]
        if {$other_far < $nearest_far} {
          set nearest $other_net
          set nearest_far $other_far
        }
      }
      set inst_name [[$iterm getInst] getName]
      if {$nearest eq $net} {
        utl::warn FLW 956 [format "%s: %.1f um from its leaf buffer, no nearer leaf" $inst_name $far]
        continue
      }
      set sinks [expr {[llength [$net getITerms]] - 1}]
      if {$keep_one && $sinks <= 1} {
        utl::warn FLW 958 [format "%s: %.1f um from its leaf buffer, kept as the leaf's last sink" $inst_name $far]
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      dict set moved_nets [$net getName] $net
      dict set moved_nets [$nearest getName] $nearest
      utl::info FLW 957 [format "%s: from %s (%.1f um) to %s (%.1f um)" $inst_name \
        [$net getName] $far [$nearest getName] $nearest_far]
    }
  }
  return $moved_nets
}

# Buffers and inverters of the clock trees that drive nothing are removed
# with their output nets, and then any driver that this leaves without
# loads, up the tree. Only for unrouted trees. Returns the number removed.
proc remove_unloaded_clock_buffers {block nets} {
  set removed 0
  set pending [dict values $nets]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    utl::info FLW 959 "[$inst getName] drives nothing: removed with [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend pending $input
    }
  }
  return $removed
}
