# ===========================================================================
# vrob_lane.toml  Sign-off configuration of the lane partition
# ===========================================================================
include = "signoff/vrob_lane.limits.toml"
design = "designs/vrob_lane.json"

[files]
synth = "build/lane/results/asap7/vrob_lane/base/1_2_yosys.v"
odb   = "build/lane/results/asap7/vrob_lane/base/6_final.odb"
gds   = "build/lane/results/asap7/vrob_lane/base/6_final.gds"

# Status memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
