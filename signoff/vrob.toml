# ===========================================================================
# vrob.toml  Sign-off configuration of the block top level
# ===========================================================================
include = "signoff/vrob.limits.toml"
design = "designs/vrob.json"
related_clocks = [["vclk", "cfg_clk"]]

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
