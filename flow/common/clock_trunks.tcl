# ===========================================================================
# clock_trunks.tcl  Separate clock trunks from register leaves
# ===========================================================================
# The global router keeps a clock net on the trunk layers only when it has
# no register sink. The tree builder leaves nets that drive both clock
# cells and registers, so each such net is split: one new buffer takes its
# registers and another its clock cells, and both groups keep their latency
# within a buffer of each other.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]

# Clock cells are buffers, inverters and clock gates
proc is_clock_cell {iterm} {
  return [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]
}

# Centre of a group of pins
proc centre {iterms units} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  return [list [expr {double($x) / $count / $units}] [expr {double($y) / $count / $units}]]
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set registers {}
  set clock_cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_cell $iterm]} {
      lappend clock_cells $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $registers] || ![llength $clock_cells]} {
    continue
  }

  foreach group [list $registers $clock_cells] kind {leaf trunk} {
    set buffer [odb::dbInst_create $block $master "split_${kind}_$split"]
    set branch [odb::dbNet_create $block "split_${kind}_net_$split"]
    $branch setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lassign [centre $group $units] x y
    $buffer setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
    $buffer setPlacementStatus PLACED
  }
  incr split
}
global_connect
puts "Clock trunks: $split mixed nets split"
