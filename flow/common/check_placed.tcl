# ===========================================================================
# check_placed.tcl  Gate on a placed database
# ===========================================================================
# Fails on an SDC name that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply pin.
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(CHECK_STAGE)
set problems {}

load_design $stage.odb $stage.sdc

# SDC names that match nothing
# OpenSTA only warns when a pattern matches nothing, so its warnings are
# counted while the committed SDC is read again.
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched "STA-$id $message"
  }
  ::sta::sta_warn_counted $id $message
}
set ::unmatched {}
read_sdc $::env(FUNC_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
foreach entry $::unmatched {
  lappend problems "SDC: $entry"
}

# Constrained endpoints
set report $::env(REPORTS_DIR)/${stage}_check_setup.rpt
check_setup -verbose > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  lappend problems "check_setup: [lindex [split $text \n] 0] (see $report)"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    lappend problems "grid of [$net getName]: $message"
  }
}

# Verdict
foreach problem [lrange $problems 0 49] {
  puts "CHECK FAIL $problem"
}
if {[llength $problems]} {
  utl::error FLW 907 "$stage: [llength $problems] problems"
}
puts "CHECK PASS $stage: constraints, macros and supplies"
