# ===========================================================================
# vrob_lane.toml  Sign-off configuration of the lane partition
# ===========================================================================
include = "signoff/vrob_lane.limits.toml"
design = "designs/vrob_lane.json"

[files]
synth = "build/lane/results/asap7/vrob_lane/base/1_2_yosys.v"
odb   = "build/lane/results/asap7/vrob_lane/eco/6_final.odb"
gds   = "build/lane/results/asap7/vrob_lane/eco/6_final.gds"

# Status memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vrob_lane/func_case.sdc", "constraints/vrob_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrob_lane/shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after synthesis and are stitched into four chains after placement"

# Port budgets
# Writeback and trim ports meet the block's pins with a short stub, so they
# take the block's budget plus 50 ps (writeback) and 40 ps (trim) of top
# wiring. Spine ports leave 40% of the period inside the lane.
[[timing.port]]
name      = "wb_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "trim_valid"
modes     = ["func"]
output_ns = [0.0, 0.60]
load_ff   = 4

[[timing.port]]
name      = "trim_mask*"
modes     = ["func"]
output_ns = [0.0, 0.60]
load_ff   = 4

[[timing.port]]
name      = "lane_reset"
modes     = ["func"]
input_ns  = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# Scan shift, from the block's 4 ns plus 1 ns across the north strip
[[timing.port]]
name      = "lane_reset"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4
