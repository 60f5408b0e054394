# ===========================================================================
# eco_route_case.tcl  Functional ECO stand-in on the routed top
# ===========================================================================
# Adds buffers on u_config nets and a four-bit register with its gates to
# the signed-off top, legalises them with every start cell locked, refills,
# and writes the database with the wires of every touched net destroyed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Start state
set before {}
set pins_before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

remove_fillers

# ---------------------------------------------------------------------------
# Buffers on u_config nets
# ---------------------------------------------------------------------------
# The first 16 signal nets, by name, that a u_config cell drives and that
# have loads. Each buffer takes every load of its net.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match u_config.* [[$driver getInst] getName]]} continue
  if {[llength [$net getITerms]] < 2} continue
  lappend candidates [$net getName]
}
set buffered [lrange [lsort $candidates] 0 15]
set number 0
foreach name $buffered {
  incr number
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] \
    -buffer_name eco_case_buffer_$number -net_name eco_case_net_$number
}
utl::info FLW 980 "[llength $buffered] buffers inserted"

# ---------------------------------------------------------------------------
# Four-bit register
# ---------------------------------------------------------------------------
# Each bit is a flop on the clock leaf of a u_config register, toggled by
# an XOR of its own output with that register's output, and the three
# outputs meet in an AND4 and an inverter that drive nothing else.
proc new_cell {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc join_net {name pins} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  foreach {inst pin} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match u_config.axil_rdata* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers [$inst getName]
  }
}
set registers [lrange [lsort $registers] 0 3]
set outputs {}
foreach bit {0 1 2 3} name $registers {
  set register [$block findInst $name]
  set clock [[$register findITerm CLK] getNet]
  set source [[$register findITerm QN] getNet]
  lassign [$register getLocation] x y
  set flop [new_cell eco_case_timer_$bit DFFHQNx1_ASAP7_75t_L $x $y]
  set toggle [new_cell eco_case_toggle_$bit XOR2x1_ASAP7_75t_R $x $y]
  join_net [$clock getName] [list $flop CLK]
  join_net [$source getName] [list $toggle B]
  join_net eco_case_timer_q_$bit [list $flop QN $toggle A]
  join_net eco_case_timer_d_$bit [list $toggle Y $flop D]
  lappend outputs $flop
}
lassign [[lindex $outputs 0] getLocation] x y
set all_set [new_cell eco_case_all_set AND4x1_ASAP7_75t_R $x $y]
set all_set_n [new_cell eco_case_all_set_n INVx1_ASAP7_75t_L $x $y]
foreach bit {0 1 2 3} pin {A B C D} {
  join_net eco_case_timer_q_$bit [list $all_set $pin]
}
join_net eco_case_all_set_y [list $all_set Y $all_set_n A]
join_net eco_case_all_set_out [list $all_set_n Y]
global_connect

# ---------------------------------------------------------------------------
# Legalise the new cells alone
# ---------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(TOP_DIR)/pre_detail_place.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Start cells unmoved
set moved 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
    continue
  }
  if {[lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
    utl::warn FLW 981 "$name moved"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 982 "$moved start cells moved"
}

filler_placement $::env(FILL_CELLS)
global_connect

# ---------------------------------------------------------------------------
# Touched nets lose their wires
# ---------------------------------------------------------------------------
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 983 "$new_cells new cells (fill excluded), [llength $touched] nets without wires"

write_db $::env(RESULTS_DIR)/6_1_case.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_case.sdc
set stream [open $::env(RESULTS_DIR)/6_1_case_nets.txt w]
puts $stream [join [lsort $touched] \n]
close $stream
