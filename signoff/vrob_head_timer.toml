# ===========================================================================
# vrob_head_timer.toml  Sign-off of the top after the head timer ECO
# ===========================================================================
include = ["signoff/vrob.limits.toml", "signoff/vrob_power.toml"]
design = "designs/vrob_head_timer.json"
related_clocks = [["vclk", "cfg_clk"]]
patience = 3

[vars]
lane_variant = "eco"

# The patched copy's synthesis, and the ECO's routed database
[files]
synth = "build/top/results/asap7/vrob/head_timer/1_2_yosys.v"
odb   = "build/top/results/asap7/vrob/head_timer/6_final.odb"
gds   = "build/top/results/asap7/vrob/head_timer/6_final.gds"

# Status memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Lane partitions
[[macro]]
name = "vrob_lane"
lef  = "build/lane/views/vrob_lane.lef"
gds  = "build/lane/results/asap7/vrob_lane/$lane_variant/6_final.gds"
lib  = { slow = "build/lane/views/vrob_lane_slow.lib", typical = "build/lane/views/vrob_lane_typical.lib", fast = "build/lane/views/vrob_lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vrob/func_case.sdc", "constraints/vrob/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrob/shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
          "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage  = "layout"
reason = "the top's flops become scan flops after synthesis and are stitched into chains 32 to 35 after placement"

# AXI4-Lite bits that the configuration slave does not use
[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]",
          "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]",
          "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]",
          "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]",
          "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]",
          "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
          "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are word aligned and their writable fields lie in the lowest byte, so the slave decodes address bits 11:2 and takes write data bits 7:0 under strobe 0"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is 0"

# Resets
[[crossing]]
scheme = "reset"
from   = ["vrst_n", "cfg_rst_n"]
reason = "each reset is asserted asynchronously at its pin and released through the two-flop synchroniser of its own domain"

# Port drive and load, and the budget of ports that only the shift mode tests
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 2

# ECO goals, set from the patch before its first layout run: the patch
# copies 345 cells (299 cone gates and 46 registers) and touches 449 nets
[[goal]]
figure = "cells_added"
max = 690                          # twice the patch's own cells

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 898                          # twice the patch's own nets; def_wires.py holds every other net

# Start of the ECO: the top after its flavour swap pass
[frozen]
start  = "build/top/results/asap7/vrob/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          # Dead cells that the patch sweeps: the old read data cones of
          # u_config.axil_rdata[3] to [9] and their hold buffers
          "_1006_", "_1007_", "_1010_", "_1011_", "_1012_", "_1013_", "_1014_", "_1016_", "_1017_",
          "_1018_", "_1020_", "_1021_", "_1022_", "_1023_", "_1024_", "_1027_", "_1028_", "_1029_",
          "_1030_", "_1031_", "_1034_", "_1035_", "_1036_", "_1037_", "_1038_", "_1040_", "_1041_",
          "_1042_", "hold8568", "hold8580", "hold8581", "hold8586", "hold8587", "hold8592",
          "hold8593", "hold8594", "hold8596", "hold8664", "hold9206", "hold9207", "hold9208",
          "hold9209", "hold9211", "hold9212", "hold9213", "hold9215", "hold9216", "hold9217",
          "hold9227", "hold9228", "hold9229", "hold9233", "hold9234", "hold9248", "hold9249",
          "hold9252",
          # New registers, in the clock tree at their leaf buffers
          "u_config.ctrl_head_timeout[0]$_SDFFE_PP0P_",
          "u_config.ctrl_head_timeout[1]$_SDFFE_PP0P_",
          "u_config.ctrl_head_timeout[2]$_SDFFE_PP0P_",
          "u_config.ctrl_head_timeout[3]$_SDFFE_PP0P_", "u_config.error_status_q[3]$_SDFF_PP0_",
          "u_config.timeout_local_q[0]$_SDFF_PP0_", "u_config.timeout_local_q[1]$_SDFF_PP0_",
          "u_config.timeout_seen_q[0]$_DFF_P_", "u_config.timeout_seen_q[1]$_DFF_P_",
          "u_config.write_data_q[3]$_DFFE_PP_", "u_config.write_data_q[4]$_DFFE_PP_",
          "u_config.write_data_q[5]$_DFFE_PP_", "u_config.write_data_q[6]$_DFFE_PP_",
          "u_config.write_data_q[7]$_DFFE_PP_", "u_head_timer.count_q[0]$_SDFFE_PP0P_",
          "u_head_timer.count_q[10]$_SDFFE_PP0P_", "u_head_timer.count_q[11]$_SDFFE_PP0P_",
          "u_head_timer.count_q[12]$_SDFFE_PP0P_", "u_head_timer.count_q[13]$_SDFFE_PP0P_",
          "u_head_timer.count_q[14]$_SDFFE_PP0P_", "u_head_timer.count_q[15]$_SDFFE_PP0P_",
          "u_head_timer.count_q[16]$_SDFFE_PP0P_", "u_head_timer.count_q[17]$_SDFFE_PP0P_",
          "u_head_timer.count_q[18]$_SDFFE_PP0P_", "u_head_timer.count_q[19]$_SDFFE_PP0P_",
          "u_head_timer.count_q[1]$_SDFFE_PP0P_", "u_head_timer.count_q[2]$_SDFFE_PP0P_",
          "u_head_timer.count_q[3]$_SDFFE_PP0P_", "u_head_timer.count_q[4]$_SDFFE_PP0P_",
          "u_head_timer.count_q[5]$_SDFFE_PP0P_", "u_head_timer.count_q[6]$_SDFFE_PP0P_",
          "u_head_timer.count_q[7]$_SDFFE_PP0P_", "u_head_timer.count_q[8]$_SDFFE_PP0P_",
          "u_head_timer.count_q[9]$_SDFFE_PP0P_", "u_head_timer.expired_q$_SDFFE_PP0P_",
          "u_head_timer.head_timeout_copy_q[0]$_DFF_P_",
          "u_head_timer.head_timeout_copy_q[1]$_DFF_P_",
          "u_head_timer.head_timeout_copy_q[2]$_DFF_P_",
          "u_head_timer.head_timeout_copy_q[3]$_DFF_P_", "u_head_timer.head_timeout_q[0]$_DFF_P_",
          "u_head_timer.head_timeout_q[1]$_DFF_P_", "u_head_timer.head_timeout_q[2]$_DFF_P_",
          "u_head_timer.head_timeout_q[3]$_DFF_P_", "u_head_timer.retire_enabled_copy_q$_DFF_P_",
          "u_head_timer.retire_enabled_q$_DFF_P_", "u_head_timer.valid_q$_DFF_P_"
]
reason = "the ECO removes the 56 cells that its new read data cones leave dead, and adds the head timer's 46 registers, each a scan flop on an existing vclk or cfg_clk leaf buffer; every start cell that stays keeps its place, and ports, pins, their order and the outline are kept"
