# ===========================================================================
# clock_gates.tcl  Clock gate drive and the nets that get trees
# ===========================================================================
# Small gates drive their registers directly, so that their outputs stay
# leaf nets and only the tree above the gates is held to the trunk layers.
# Each gate is sized by its load. A gate with more sinks than
# CLOCK_GATE_DIRECT keeps a tree of its own below it.

set block [ord::get_db_block]
set db [ord::get_db]
set direct_limit $::env(CLOCK_GATE_DIRECT)

# Gate size by load
# A memory clock pin (25 fF) takes the largest plain gate.
set tree_nets {}
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9a-zA-Z]+_(ASAP7_75t_[A-Z]+)$} $master_name -> flavour]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
  }
  if {$drives_macro || $sinks > $direct_limit} {
    set size x4
  } elseif {$sinks > 8} {
    set size x3
  } else {
    set size x2
  }
  if {$sinks > $direct_limit} {
    lappend tree_nets [$net getName]
  }
  set target ICG${size}_$flavour
  if {$target ne $master_name} {
    $inst swapMaster [$db findMaster $target]
    incr resized
  }
}

# Clock roots
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend tree_nets [[$bterm getNet] getName]
    }
  }
}

# Tree options
# Dummy loads would leave nets with both clock cells and registers. The
# tree's default rule on root nets gave the global router overflows of
# about 180 tracks at each root, so the roots take the default rule.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr none -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "Clock gates: $resized resized, trees on [llength $tree_nets] nets"
