# ===========================================================================
# lane_input_hold.tcl  Hold slack at each lane input, alone and flat
# ===========================================================================
# sta -exit scripts/lane_input_hold.tcl, from the repository's root, with
#   HOLD_VIEW    lane (the lane alone against its budgets), top (the top
#                with the lane's timing view, as sign-off reads it) or flat
#                (both levels' netlists)
#   HOLD_CORNER  SS, TT or FF
#   HOLD_LANE    sign-off output folder of the lane
#   HOLD_TOP     sign-off output folder of the top (top and flat views)
#   HOLD_VIEWS   folder of the lane's timing views (top view only)
#   HOLD_OUT     TSV written: lane instance, input, worst hold slack in ps
# The libraries and constraints are those of scripts/flat_timing.tcl. The
# top and flat views differ only in how the lane is timed, so their
# difference at each input is the error of the lane's timing view there.

set view $::env(HOLD_VIEW)
set corner $::env(HOLD_CORNER)
set platform $::env(PLATFORM_DIR)

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

proc corner_spef {folder corner} {
  set found [glob -nocomplain $folder/parasitics/*${corner}*.spef]
  if {[llength $found] != 1} {
    error "no single parasitics file for $corner in $folder/parasitics: $found"
  }
  return [lindex $found 0]
}
proc read_effective {folder corner} {
  set effective $folder/timing/func/$corner/effective.sdc
  if {![file exists $effective]} {
    error "$effective is missing: run sign-off's timing check first"
  }
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set_cmd_units -time ns -capacitance fF
  read_sdc $effective
  set_cmd_units -time ps -capacitance fF
}

if {$view eq "top"} {
  read_liberty $::env(HOLD_VIEWS)/vrob_lane_[dict get {SS slow TT typical FF fast} $corner].lib
} else {
  read_verilog $::env(HOLD_LANE)/layout/final.v
}
if {$view eq "lane"} {
  link_design vrob_lane
  read_spef [corner_spef $::env(HOLD_LANE) $corner]
  read_effective $::env(HOLD_LANE) $corner
  set prefixes {""}
} elseif {$view in {top flat}} {
  read_verilog $::env(HOLD_TOP)/layout/final.v
  link_design vrob
  read_spef [corner_spef $::env(HOLD_TOP) $corner]
  set prefixes {}
  foreach lane [get_cells -filter "ref_name == vrob_lane" *] {
    if {$view eq "flat"} {
      read_spef -path [get_full_name $lane] [corner_spef $::env(HOLD_LANE) $corner]
    }
    lappend prefixes "[get_full_name $lane]/"
  }
  if {[llength $prefixes] != 8} {
    error "expected 8 lane instances, found [llength $prefixes]"
  }
  read_effective $::env(HOLD_TOP) $corner
} else {
  error "HOLD_VIEW must be lane, top or flat, not $view"
}
set_timing_derate -cell_delay -cell_check -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -cell_check -late  1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]

# Hold paths under the bound, each charged to the lane input it enters by.
# One search over every endpoint is used, because a search through each of
# the 3,500 lane pins in turn took over ten minutes flat.
set bound [expr {[info exists ::env(HOLD_BOUND_PS)] ? $::env(HOLD_BOUND_PS) : 40}]
set lane_names {}
foreach prefix $prefixes { dict set lane_names $prefix 1 }
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -unique_paths_to_endpoint]
# Input port names of the lane, for the flat view
set inputs {}
set unmatched 0
if {$view eq "flat"} {
  foreach pin [get_pins -of_objects [lindex [get_cells -filter "ref_name == vrob_lane" *] 0]] {
    if {[get_property $pin direction] eq "input"} {
      set full [get_full_name $pin]
      dict set inputs [string range $full [expr {[string last / $full] + 1}] end] 1
    }
  }
}

set worst {}
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set outside 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$view eq "lane"} {
      if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
        set name [get_full_name $pin]
        set where ""
      } else {
        continue
      }
    } elseif {$view eq "top"} {
      set full [get_full_name $pin]
      set cut [string last / $full]
      set where [string range $full 0 $cut]
      if {![dict exists $lane_names $where] || [get_property $pin direction] ne "input"} {
        continue
      }
      set name [string range $full [expr {$cut + 1}] end]
    } else {
      # Paths hold leaf pins only: the first pin inside a lane is charged to
      # the lane port whose net it sits on
      set full [get_full_name $pin]
      set where ""
      foreach prefix $prefixes {
        if {[string first $prefix $full] == 0} { set where $prefix }
      }
      if {$where eq ""} {
        set outside 1
        continue
      }
      if {!$outside} { break }
      set net [get_full_name [get_nets -of_objects $pin]]
      set name [string range $net [string length $where] end]
      if {![dict exists $inputs $name]} {
        incr unmatched
        break
      }
    }
    set key [list [string trimright $where /] $name]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    break
  }
}

set out [open $::env(HOLD_OUT) w]
foreach key [lsort [dict keys $worst]] {
  lassign $key where name
  puts $out [format "%s\t%s\t%.2f" $where $name [dict get $worst $key]]
}
close $out
puts "lane_input_hold: $view $corner, [llength $paths] hold paths under $bound ps, [dict size $worst] lane inputs, written to $::env(HOLD_OUT)"
if {$unmatched} {
  puts "lane_input_hold: $unmatched paths enter a lane on a net that is not named as a lane input"
}
if {![llength $paths] || $unmatched} { exit 1 }
