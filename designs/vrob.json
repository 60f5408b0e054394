{
  "top": "vrob",
  "files": [
    "rtl/vrob_pkg.sv",
    "rtl/lib/vrob_clock_gate.sv",
    "rtl/lib/vrob_reset_sync.sv",
    "rtl/lib/vrob_status_ram.sv",
    "rtl/lane/vrob_lane_below.sv",
    "rtl/lane/vrob_lane_dispatch.sv",
    "rtl/lane/vrob_lane_writeback.sv",
    "rtl/lane/vrob_lane_entries.sv",
    "rtl/lane/vrob_lane_head.sv",
    "rtl/lane/vrob_lane.sv",
    "rtl/top/vrob_reset_control.sv",
    "rtl/top/vrob_dispatch_input.sv",
    "rtl/top/vrob_spine_segment.sv",
    "rtl/top/vrob_commit.sv",
    "rtl/top/vrob_restart.sv",
    "rtl/top/vrob_counters.sv",
    "rtl/top/vrob_config.sv",
    "rtl/top/vrob.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "vclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "vrst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vrob_tb",
    "files": ["tb/vrob_tb_pkg.sv", "tb/vrob_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=faults", "+test=smoke", "+test=cases", "+test=contracts", "+test=resets", "+test=axi", "+test=backlog", "+test=reuse", "+test=entries", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrob_model.py",
  "macros": ["fakeregfile_128x64", "vrob_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/vrob/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
