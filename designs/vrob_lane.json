{
  "top": "vrob_lane",
  "files": [
    "rtl/vrob_pkg.sv",
    "rtl/lib/vrob_clock_gate.sv",
    "rtl/lib/vrob_status_ram.sv",
    "rtl/lane/vrob_lane_below.sv",
    "rtl/lane/vrob_lane_dispatch.sv",
    "rtl/lane/vrob_lane_writeback.sv",
    "rtl/lane/vrob_lane_entries.sv",
    "rtl/lane/vrob_lane_head.sv",
    "rtl/lane/vrob_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "vclk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "lane_reset", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/vrob_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["flow/lane/constraint.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
