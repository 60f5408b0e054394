# ===========================================================================
# func.sdc  Functional-mode constraints of vrob
# ===========================================================================
# Times in ps, loads in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name vclk -period 1250 [get_ports vclk]

# cfg_clk is vclk divided by two in the SoC's clock controller, rising with
# every second vclk rise, so both clocks are timed together from one origin.
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC may leave up to 25 ps between the two clocks' rising edges at the
# pins, either way. Every crossing is a single-cycle path without a
# synchroniser, so the offset is added to the uncertainty between them,
# which replaces the per-clock figures on those paths.
set vrob_pin_offset 25
foreach {from to} {vclk cfg_clk cfg_clk vclk} {
  set_clock_uncertainty -setup [expr {38 + $vrob_pin_offset}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold  [expr {8 + $vrob_pin_offset}]  -from [get_clocks $from] -to [get_clocks $to]
}

proc vrob_ports {pattern direction} {
  return [get_ports $pattern -filter "direction == $direction"]
}

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------
# The timing views are written without the driver, because
# write_timing_model would count it into every arc.
if {![info exists ::env(TOP_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------------------
# Budgets from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set vclk_outside [at_mean_arrival vclk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Writeback, from the adjacent lanes of the register file
set_input_delay  {*}$vclk_outside -max 500 [vrob_ports wb_* input]
set_input_delay  {*}$vclk_outside -min 0   [vrob_ports wb_* input]
set_output_delay {*}$vclk_outside -max 500 [vrob_ports wb_* output]
set_output_delay {*}$vclk_outside -min 0   [vrob_ports wb_* output]

# Dispatch
set_input_delay  {*}$vclk_outside -max 680 [vrob_ports disp_* input]
set_input_delay  {*}$vclk_outside -min 0   [vrob_ports disp_* input]
set_output_delay {*}$vclk_outside -max 680 [vrob_ports disp_* output]
set_output_delay {*}$vclk_outside -min 0   [vrob_ports disp_* output]

# Trim masks to the register file
set_output_delay {*}$vclk_outside -max 560 [get_ports trim_*]
set_output_delay {*}$vclk_outside -min 0   [get_ports trim_*]

# Retire and restart to the scalar commit
set_output_delay {*}$vclk_outside -max 680 [get_ports {retire_* restart_*}]
set_output_delay {*}$vclk_outside -min 0   [get_ports {retire_* restart_*}]

# Scan ports, which carry no data in this mode, get the writeback budget
set_input_delay  {*}$vclk_outside -max 500 [vrob_ports scan_in* input]
set_input_delay  {*}$vclk_outside -min 0   [vrob_ports scan_in* input]
set_output_delay {*}$vclk_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$vclk_outside -min 0   [get_ports scan_out*]

# AXI4-Lite on cfg_clk
set_input_delay  {*}$cfg_outside -max 1250 [vrob_ports axil_* input]
set_input_delay  {*}$cfg_outside -min 0    [vrob_ports axil_* input]
set_output_delay {*}$cfg_outside -max 1250 [vrob_ports axil_* output]
set_output_delay {*}$cfg_outside -min 0    [vrob_ports axil_* output]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a synchroniser
# in their own domain: the assertion must reach it within one vclk period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {vrst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {vrst_n cfg_rst_n}]
