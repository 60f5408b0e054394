# ===========================================================================
# func_flow.sdc  Implementation constraints of vrob after the clock tree
# ===========================================================================
# The functional constraints, with scan_en left free so that the flow
# repairs hold on the shift paths as well. Sign-off holds scan_en in each
# mode instead.
source [file join [file dirname [info script]] func.sdc]

# scan_en changes only between shift and capture, while the tester's clocks
# run at 10 ns, so its paths get eight cycles of the capturing clock. Both
# counts are taken at the capturing end: the enable also reaches cfg_clk
# registers, where a hold count at the launching end asked 7 ns of hold.
set_input_delay {*}$vclk_outside -max 500 [get_ports scan_en]
set_input_delay {*}$vclk_outside -min 0   [get_ports scan_en]
set_multicycle_path -setup -end 8 -from [get_ports scan_en]
set_multicycle_path -hold -end 7 -from [get_ports scan_en]

# The resets are bounded by their maximum delay alone. A zero input delay
# only keeps the flow's set-up check from listing them as unconstrained.
set_input_delay 0 -clock vclk    [get_ports vrst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# Hold at the lanes' inputs
# The lane's timing view reads hold at its inputs up to 10.3 ps better than
# flat timing of both netlists (top run 16 at FF, 2,619 lane inputs under
# 40 ps), and sign-off times the top with that view. The flow therefore
# repairs the checks at the lanes' clock pins against 11 ps more hold
# uncertainty than the clock's own 8 ps. Sign-off keeps func.sdc.
set_clock_uncertainty -hold 19 [get_pins -of_objects [get_cells -filter "ref_name == vrob_lane" *] -filter "name == vclk"]
