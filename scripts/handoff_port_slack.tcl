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

# Libraries of the mode and corner, as sign-off read them
# Sign-off writes the list that its timing session read into that session's
# script (timing/MODE/CORNER/sta.tcl): the kit's files, its own copies of
# some of them (at the lane, the sequential cells with a clock gate view
# through which OpenSTA passes the rising edge that scan_en holds open; with
# the kit's view, at_mean_arrival in the shift mode dropped the gated
# registers and chose another reference than sign-off, 260.25 ps against
# 281.44 ps at SS on lane run 16), and at the top the lane's timing view.
# The same list is read here; a missing script, list or file stops the run.
set session $::env(SLACK_SIGNOFF)/timing/$mode/$corner/sta.tcl
if {![file isfile $session]} {
  error "handoff_port_slack: missing sign-off's timing script $session"
}
set stream [open $session]
set script [read $stream]
close $stream
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script -> libraries]} {
  error "handoff_port_slack: $session gives no library list (set ::so::libs)"
}
if {![llength $libraries]} {
  error "handoff_port_slack: $session lists no library"
}
foreach library $libraries {
  if {![file isfile $library]} {
    error "handoff_port_slack: sign-off's library $library is missing"
  }
  read_liberty $library
}
puts "Read [llength $libraries] libraries of $mode at $corner from $session"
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
