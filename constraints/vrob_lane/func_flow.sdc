# ===========================================================================
# func_flow.sdc  Implementation constraints of vrob_lane after the clock tree
# ===========================================================================
# The functional constraints, with scan_en left free so that the flow
# repairs hold on the shift paths as well. Sign-off holds scan_en in each
# mode instead.
source [file join [file dirname [info script]] func.sdc]

# scan_en changes only between shift and capture, while the tester's clocks
# run at 10 ns, so its paths get eight cycles of the capturing clock. This
# file is read by the flow alone, never by sign-off.
set_input_delay  {*}$outside -max 750 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_multicycle_path -setup -end 8 -from [get_ports scan_en]
set_multicycle_path -hold  -end 7 -from [get_ports scan_en]

# Hold margin at the data inputs. Top run 11 read hold into a lane 18.5 ps
# better through the lane's timing view than flat over both levels (FF,
# wb_arith_mask[126] into lane 1: +7.8 ps in the top's sign-off, -10.7 ps
# flat), so the flow repairs the lane's input paths against data that comes
# 20 ps before the budget. Sign-off keeps the budget of func.sdc.
set_input_delay  {*}$outside -min -20 $writeback_in
set_input_delay  {*}$outside -min -20 $spine_in
