# ===========================================================================
# handoff_port_slack.tcl  Worst setup and hold slack at every port
# ===========================================================================
# One SDC, mode and corner a session, on the layout and parasitics that the
# clock arrivals were measured on. The committed SDC and the hand-off SDC
# each get a fresh timer this way, because OpenSTA can neither unset nor
# replace an input delay that has a reference pin.
set corner $::env(SLACK_CORNER)
set mode   $::env(SLACK_MODE)
set source $::env(SLACK_SOURCE)
set role   [dict get {SS slow TT typical FF fast} $corner]

# Inputs
set database   $::env(SLACK_SIGNOFF)/layout/final.odb
set parasitics $::env(SLACK_SIGNOFF)/parasitics/$corner.spef
if {![llength $::env(SLACK_SDC)]} {
  error "handoff_port_slack: no SDC for $source $mode at $corner"
}
foreach path [list $database $parasitics {*}$::env(SLACK_SDC)] {
  if {![file isfile $path]} {
    error "handoff_port_slack: missing $path"
  }
}

# Libraries of the corner, as sign-off read them
# Sign-off's own copy of a kit Liberty file is read where it wrote one. With
# the kit's clock gate view OpenSTA passes no rising edge through a gate that
# scan_en holds open, so in the shift mode at_mean_arrival dropped the gated
# registers and chose another reference than sign-off (mean 260.25 ps against
# 281.44 ps at SS on lane run 16).
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $role]
set copies 0
foreach library $::env($libraries) {
  set copy $::env(SLACK_SIGNOFF)/liberty[file normalize $library]
  if {[file isfile $copy]} {
    read_liberty $copy
    incr copies
  } else {
    read_liberty $library
  }
}
if {$copies == 0} {
  error "handoff_port_slack: $::env(SLACK_SIGNOFF)/liberty holds no copy of the corner's Liberty"
}
read_db $database
read_spef $parasitics

# Constraints, with the built tree's latencies
set ::clock_tree_built 1
foreach sdc $::env(SLACK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "Mean arrival reference of $source $mode at $corner: $key"
}

# Worst slacks in ps
# Each port is its own -from or -to, so the worst path of every port is
# found, not only the worst path of every endpoint. A port without a
# constrained path gets "none".
proc worst_slack {side direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

set rows {}
foreach direction {input output} ports [list [all_inputs -no_clocks] [all_outputs]] {
  foreach port $ports {
    lappend rows [list $mode $corner $source [get_full_name $port] $direction \
      [worst_slack max $direction $port] [worst_slack min $direction $port]]
  }
}
if {![llength $rows]} {
  error "handoff_port_slack: no port in the design"
}

set header [expr {![file exists $::env(SLACK_TABLE)]}]
set table [open $::env(SLACK_TABLE) a]
if {$header} {
  puts $table [join {mode corner source port direction setup_ps hold_ps} \t]
}
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "Port slacks of $source $mode at $corner written to $::env(SLACK_TABLE)"
