# ===========================================================================
# delay_cells.tcl  Hold repair with the kit's delay cells
# ===========================================================================
# The platform bars the HB delay cells along with every other *xp* cell. At
# FF one HB4xp67 gives 49 ps for 1.4 times the area of a BUFx2, which gives
# 18 ps, so hold repair takes them. They are freed for the hold pass alone,
# because repair_design would take them as slow buffers. Every repair of
# the flow goes through repair_timing_helper, which is wrapped here.
if {[llength [info commands stock_repair_timing_helper]] == 0} {
  rename repair_timing_helper stock_repair_timing_helper
}

proc repair_timing_helper {args} {
  if {"-setup" in $args || "-hold" in $args} {
    return [stock_repair_timing_helper {*}$args]
  }
  stock_repair_timing_helper -setup {*}$args

  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  if {[llength $delay_cells] == 0} {
    utl::error FLW 961 "No HB delay cell in the loaded libraries"
  }
  unset_dont_use $delay_cells
  stock_repair_timing_helper -hold {*}$args
  set_dont_use $delay_cells
}
