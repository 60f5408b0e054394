{
  "top": "vrob",
  "files": [
    "build/eco/head_timer/rtl/vrob_pkg.sv",
    "build/eco/head_timer/rtl/lib/vrob_clock_gate.sv",
    "build/eco/head_timer/rtl/lib/vrob_reset_sync.sv",
    "build/eco/head_timer/rtl/lib/vrob_status_ram.sv",
    "rtl/lane/vrob_lane_below.sv",
    "rtl/lane/vrob_lane_dispatch.sv",
    "rtl/lane/vrob_lane_writeback.sv",
    "rtl/lane/vrob_lane_entries.sv",
    "rtl/lane/vrob_lane_head.sv",
    "rtl/lane/vrob_lane.sv",
    "build/eco/head_timer/rtl/top/vrob_reset_control.sv",
    "build/eco/head_timer/rtl/top/vrob_dispatch_input.sv",
    "build/eco/head_timer/rtl/top/vrob_spine_segment.sv",
    "build/eco/head_timer/rtl/top/vrob_commit.sv",
    "build/eco/head_timer/rtl/top/vrob_restart.sv",
    "build/eco/head_timer/rtl/top/vrob_counters.sv",
    "build/eco/head_timer/rtl/top/vrob_config.sv",
    "build/eco/head_timer/rtl/top/vrob_head_timer.sv",
    "build/eco/head_timer/rtl/top/vrob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrob_tb",
    "files": [
      "build/eco/head_timer/tb/vrob_tb_pkg.sv",
      "build/eco/head_timer/tb/vrob_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/head_timer/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=faults",
      "+test=smoke",
      "+test=cases",
      "+test=contracts",
      "+test=resets",
      "+test=axi",
      "+test=backlog",
      "+test=reuse",
      "+test=entries",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/head_timer/model/vrob_model.py",
  "macros": [
    "fakeregfile_128x64",
    "vrob_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vrob/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
