# ===========================================================================
# vrob.toml  Sign-off configuration of the block top level
# ===========================================================================
include = ["signoff/vrob.limits.toml", "signoff/vrob_power.toml"]
design = "designs/vrob.json"
related_clocks = [["vclk", "cfg_clk"]]
patience = 3

[files]
synth = "build/top/results/asap7/vrob/base/1_2_yosys.v"
odb   = "build/top/results/asap7/vrob/base/6_final.odb"
gds   = "build/top/results/asap7/vrob/base/6_final.gds"

# Status memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Lane partitions
[[macro]]
name = "vrob_lane"
lef  = "build/lane/views/vrob_lane.lef"
gds  = "build/lane/results/asap7/vrob_lane/base/6_final.gds"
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
