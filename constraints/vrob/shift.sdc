# ===========================================================================
# shift.sdc  Scan shift constraints of vrob
# ===========================================================================
# Times in ps, loads in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester runs both clocks at 10 ns and in phase during shift
create_clock -name vclk -period 10000 [get_ports vclk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drive, load and derates
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------------------
# Budgets from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set vclk_outside [at_mean_arrival vclk]

# The tester drives and samples every port 4 ns from the clock
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {vclk cfg_clk vrst_n cfg_rst_n}} {
    lappend data_inputs $port
  }
}
set_input_delay  {*}$vclk_outside -max 4000 $data_inputs
set_input_delay  {*}$vclk_outside -min 0    $data_inputs
set_output_delay {*}$vclk_outside -max 4000 [all_outputs]
set_output_delay {*}$vclk_outside -min 0    [all_outputs]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a synchroniser
# in their own domain: the assertion must reach it within one vclk period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {vrst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {vrst_n cfg_rst_n}]
