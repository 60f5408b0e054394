# ===========================================================================
# yield_rules.tcl  Yield rule padding and clock trunk layers
# ===========================================================================
# Sourced ahead of every legalisation, because the padding lives in the
# session and not in the database.

# Pin-dense masters
set dense_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set inputs 0
    set scan_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
      if {[$mterm getName] in {SE SI}} {
        incr scan_pins
      }
    }
    if {$inputs >= 4 || $scan_pins == 2} {
      lappend dense_masters [$master getName]
    }
  }
}

# One site each side
set_placement_padding -masters $dense_masters -left 1 -right 1
puts "Yield padding: one site each side of [llength $dense_masters] masters"
