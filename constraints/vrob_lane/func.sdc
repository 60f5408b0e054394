# ===========================================================================
# func.sdc  Functional constraints of vrob_lane
# ===========================================================================
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# vclk
# ---------------------------------------------------------------------------
create_clock -name vclk -period 1250 [get_ports vclk]
set_clock_uncertainty -setup 38 [get_clocks vclk]
set_clock_uncertainty -hold  8  [get_clocks vclk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The status memory has a typical view only, so it carries 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -cell_check -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# The timing views are written without the driver, because
# write_timing_model would count it into every arc.
if {![info exists ::env(LANE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
set outside [at_mean_arrival vclk]

# Writeback ports, south edge
set writeback_in  [get_ports {wb_*_valid wb_*_tag* wb_*_mask* wb_*_fault*}]
set writeback_out [get_ports wb_*_ready]
set_input_delay  {*}$outside -max 550 $writeback_in
set_input_delay  {*}$outside -min 0   $writeback_in
set_output_delay {*}$outside -max 550 $writeback_out
set_output_delay {*}$outside -min 0   $writeback_out

# Trim port, south edge
set trim_out [get_ports {trim_valid trim_mask*}]
set_output_delay {*}$outside -max 600 $trim_out
set_output_delay {*}$outside -min 0   $trim_out

# Spine ports, north edge
set spine_in [get_ports {lane_index* disp_* head_tag* head_vstart* retire_count* flush restart_point* trim_in_* scan_in*}]
set spine_out [get_ports {done_vec* fault_vec* head_fault_* window_done wb_error tag_error scan_out*}]
set_input_delay  {*}$outside -max 750 $spine_in
set_input_delay  {*}$outside -min 0   $spine_in
set_output_delay {*}$outside -max 750 $spine_out
set_output_delay {*}$outside -min 0   $spine_out

# Lane reset, north edge
# It also lowers the writeback ready outputs in the same cycle, so its
# budget leaves room for that path across the lane to the south edge. The
# spine register that drives it stands just north of the lane.
set_input_delay  {*}$outside -max 400 [get_ports lane_reset]
set_input_delay  {*}$outside -min 0   [get_ports lane_reset]
