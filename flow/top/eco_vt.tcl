# ===========================================================================
# eco_vt.tcl  Setup repair by flavour swaps after the ECO
# ===========================================================================
# The ECO's reroute of the nets that its repairs touch takes up to 34 ps
# of setup at SS from paths that its repair left clear. Swaps of threshold
# voltage flavour keep every footprint and wire, so they repair setup on
# the parasitics that sign-off reads. Anything else that changes is refused.
# A swap in this session also strips the wires of the cell's nets once the
# global router holds the design, so the session writes only the list of
# swaps, and flow/top/eco_vt_apply.py applies it to the database alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_1_eco.sdc

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Wires before the swaps
write_def $::env(RESULTS_DIR)/6_1_eco.def

# Parasitics from eco_extract.tcl, both corners (as in eco.tcl, the flow's
# rules are one extraction corner)
set spef $::env(RESULTS_DIR)/6_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The constraints come after the parasitics: the port budgets count from the
# register nearest the mean clock arrival, and that register is chosen from
# the latencies loaded when the SDC is read. Chosen without parasitics on
# top run 45's ECO result, it arrived 12.2 ps earlier at FF than the one
# chosen on the extracted latencies: a lane input read a hold miss of
# -1.42 ps that reads +10.80 ps with the extracted choice, whose worst hold
# at FF is +4.22 ps.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc slacks {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 960 [format "%s: setup WNS %.2f ps, hold WNS %.2f ps" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $setup $hold]
}
lassign [slacks "before the swaps"] setup_before hold_before
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 2
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2

# Instances before the swaps
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [$master getWidth] [$master getHeight] [$master getName]]
}

# Global router
# A swap tells the global router of its nets, which crashes (signal 11 in
# addDirtyNet) unless the router holds the design: its incremental mode is
# started and never ended, since no wire changes.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Swaps alone: no buffering, sizing, pin swap, cloning or removal
# The resizer estimates the nets of a swapped cell from placement, so the
# extracted parasitics are read again after each pass, and a pass is run
# again while it gains and setup stays under the margin.
set_dont_use $::env(DONT_USE_CELLS)

# A cell whose master the flow may not use (the xp sizes, the hold buffers
# among them) has no flavour twin that the resizer may take, so its only
# "equivalent" is another cell: on top run 48's ECO result the resizer
# turned hold buffer hold9251 (HB4xp67, R) into a BUFx4 (SL) of the same
# width, which the check below refuses. Such cells are held, which removes
# only changes that the check would refuse.
set held 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      $inst setDoNotTouch 1
      incr held
      break
    }
  }
}
utl::info FLW 971 "$held instances of cells that the flow may not use held"

set margin $::env(ECO_VT_SETUP_MARGIN)
set sequence $::env(ECO_VT_SEQUENCE)
set previous $setup_before
for {set pass 1} {$pass <= 3} {incr pass} {
  utl::info FLW 961 "pass $pass: repair_timing -setup -sequence $sequence -setup_margin $margin"
  repair_timing -setup -sequence $sequence -setup_margin $margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -skip_crit_vt_swap -verbose
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  lassign [slacks "pass $pass, extracted"] setup hold
  if {$setup * 1e12 >= $margin || $setup <= $previous} break
  set previous $setup
}

# Check: the same instances, each at its place with its footprint, and a
# changed master only in its flavour
proc base_name {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}
set swaps {}
set swapped 0
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::warn FLW 962 "new instance $name ([[$inst getMaster] getName])"
    incr faults
    continue
  }
  set master [$inst getMaster]
  lassign [dict get $before $name] location orient width height old
  dict unset before $name
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] ||
      $width != [$master getWidth] || $height != [$master getHeight]} {
    utl::warn FLW 963 "$name moved or changed footprint ($old to [$master getName])"
    incr faults
    continue
  }
  if {$old eq [$master getName]} continue
  if {[base_name $old] ne [base_name [$master getName]] || [base_name $old] eq $old} {
    utl::warn FLW 964 "$name changed from $old to [$master getName], not a flavour swap"
    incr faults
    continue
  }
  utl::info FLW 965 "$name: $old to [$master getName]"
  lappend swaps $name $old [$master getName]
  incr swapped
}
dict for {name entry} $before {
  utl::warn FLW 966 "instance $name ([lindex $entry 4]) removed"
  incr faults
}
utl::info FLW 967 "$swapped flavour swaps, $faults instances changed otherwise"

lassign [slacks "after the swaps"] setup_after hold_after
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 2
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2
report_check_types -max_slew -max_capacitance -violators

if {$faults} {
  utl::error FLW 968 "$faults instances changed beyond a flavour swap: the routing no longer fits"
}
if {$hold_after < 0} {
  utl::error FLW 969 [format "hold WNS %.2f ps after the swaps" [expr {$hold_after * 1e12}]]
}
if {$setup_after < $setup_before} {
  utl::error FLW 970 "the swaps lowered setup WNS"
}

# Swap list
set stream [open $::env(RESULTS_DIR)/6_1_eco_swaps.txt w]
foreach {name old new} $swaps {
  puts $stream "$name $old $new"
}
close $stream
