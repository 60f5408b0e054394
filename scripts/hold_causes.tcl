# ===========================================================================
# hold_causes.tcl  Terms of the hold checks that delay cells repair
# ===========================================================================
# One corner a session, on a database of the flow and its parasitics (the
# placement estimate where CAUSES_SPEF is empty), with
# the flow's constraints after the tree, which carry its margins. For each
# delay cell that hold_buffers.py --endpoints lists (CAUSES_ENDPOINTS), the
# worst hold path through it is split into its
# launch clock arrival, data path, delay cells on it, capture clock
# arrival, reconvergence credit, library hold time and uncertainty.
set corner $::env(CAUSES_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]

# Libraries, layout and parasitics
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $role]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(CAUSES_ODB)
source $::env(LAYER_PARASITICS_FILE)
if {$::env(CAUSES_SPEF) ne ""} {
  read_spef $::env(CAUSES_SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
foreach sdc $::env(CAUSES_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Counted cells
# Each cell is charged to the worst hold path through its output, which
# ends at the endpoint that the repair bound it to.
set delay_cells {}
set outputs {}
set stream [open $::env(CAUSES_ENDPOINTS)]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] group cell pins
  dict set delay_cells $cell 1
  set output [get_pins -quiet $cell/Y]
  if {[llength $output] != 1} {
    error "hold_causes: no output pin of $cell"
  }
  dict set outputs $cell/Y $group
}
close $stream
if {[dict size $outputs] == 0} {
  error "hold_causes: no delay cell in $::env(CAUSES_ENDPOINTS)"
}

# Terms of one report, in ps
# The launch clock arrival is the startpoint's clock pin, or for an input
# the reference register's arrival ahead of the external delay. The capture
# clock arrival is the last pin ahead of the uncertainty.
proc path_terms {text delay_cells} {
  set terms [dict create start "" end "" launch "" external 0 arrival "" cells 0 count 0 \
    capture "" crpr 0 uncertainty 0 library 0 slack ""]
  set section launch
  set previous ""
  set data 0
  foreach line [split $text \n] {
    if {[regexp {^\s*Startpoint:\s*(\S+)} $line -> start]} { dict set terms start $start }
    if {[regexp {^\s*Endpoint:\s*(\S+)} $line -> end]} { dict set terms end $end }
    set timed [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> incr time rest]
    if {!$timed} {
      if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line]} { set section done }
      if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} { dict set terms slack $slack }
      if {$section eq "launch" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        dict set terms arrival $time
        set section capture
        set previous ""
      }
      continue
    }
    if {$section eq "launch"} {
      if {[string match "*input external delay*" $rest]} {
        dict set terms launch $previous
        dict set terms external $incr
        set data 1
      } elseif {!$data && [regexp {^[\^v] (\S+)/\S+ } $rest -> inst] && $inst eq [dict get $terms start]} {
        dict set terms launch $time
        set data 1
      } elseif {$data && [regexp {^[\^v] (\S+)/\S+ \((\S+)\)} $rest -> inst master]} {
        if {[dict exists $delay_cells $inst] || [string match HB* $master]} {
          dict set terms cells [expr {[dict get $terms cells] + $incr}]
          dict incr terms count
        }
      }
      set previous $time
    } elseif {$section eq "capture"} {
      if {[string match "*clock uncertainty*" $rest]} {
        if {[dict get $terms capture] eq ""} { dict set terms capture $previous }
        dict set terms uncertainty $incr
      } elseif {[string match "*clock reconvergence pessimism*" $rest]} {
        if {[dict get $terms capture] eq ""} { dict set terms capture $previous }
        dict set terms crpr $incr
      } elseif {[string match "*library hold time*" $rest]} {
        if {[dict get $terms capture] eq ""} { dict set terms capture $previous }
        dict set terms library $incr
      }
      set previous $time
    }
  }
  return $terms
}

# Report
set out [open $::env(CAUSES_OUT) w]
puts $out [join {class pin startpoint endpoint launch_ps external_ps arrival_ps delay_cells delay_cell_ps capture_ps crpr_ps library_ps uncertainty_ps slack_ps} \t]
set missing 0
dict for {pin group} $outputs {
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $pin] -format full_clock -digits 2
  set text [sta::redirect_string_end]
  set terms [path_terms $text $delay_cells]
  if {[dict get $terms slack] eq ""} {
    incr missing
    continue
  }
  foreach key {launch capture arrival} {
    if {[dict get $terms $key] eq ""} { error "hold_causes: no $key term in the path through $pin" }
  }
  puts $out [join [list $group $pin [dict get $terms start] [dict get $terms end] [dict get $terms launch] \
    [dict get $terms external] [dict get $terms arrival] [dict get $terms count] [format %.2f [dict get $terms cells]] \
    [dict get $terms capture] [dict get $terms crpr] [dict get $terms library] [dict get $terms uncertainty] \
    [dict get $terms slack]] \t]
}
close $out
puts "Hold terms at $corner through [dict size $outputs] cells written to $::env(CAUSES_OUT), $missing pins on no hold path"
