# ===========================================================================
# scan_swap.tcl  Replace flops by their scan twins
# ===========================================================================
# SDFH has the pins of DFFHQN plus SE and SI, which swapMaster refuses, so
# each flop is rebuilt under its own name on the scan master.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

# Flops to scan flops
set swapped 0
set kept {}
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
    if {![string match ICG* [$master getName]]} {
      lappend left "$name ([$master getName])"
    }
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  set twin [$db findMaster SDFHx${drive}_$flavour]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# Clock gates open in shift
# A test enable tied off in the RTL would stop every gated flop in shift.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne "NULL" && $net ne $scan_en} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test disconnect
  }
  if {[$test getNet] eq "NULL"} {
    $test connect $scan_en
    incr gates_joined
  }
}

puts "Scan: $swapped flops swapped, [llength $kept] left out by SCAN_EXCLUDE, $gates_joined clock gates joined to scan_en"
if {[llength $left]} {
  utl::error FLW 902 "Flops without a scan twin: [lrange $left 0 9]"
}
