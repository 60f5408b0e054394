# ===========================================================================
# shift.sdc  Scan shift constraints of vrob_lane
# ===========================================================================
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# vclk
# ---------------------------------------------------------------------------
create_clock -name vclk -period 10000 [get_ports vclk]
set_clock_uncertainty -setup 38 [get_clocks vclk]
set_clock_uncertainty -hold  8  [get_clocks vclk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Scan enters and leaves at the north edge. The block's 4 ns at its pins
# grows by 1 ns of wiring across the strip.
set outside [at_mean_arrival vclk]
set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# The lane reset, from the spine register beside the lane, keeps 1 ns of the
# period for its path to the writeback ready outputs.
set_input_delay  {*}$outside -max 4000 [get_ports lane_reset]
