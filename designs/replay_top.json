{
  "top": "replay_top",
  "files": [
    "rtl/common/*.v",
    "rtl/lane/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "replay_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=long_frames+reorder+window_entry_release +seed=1",
      "+test=late_immediate +seed=1",
      "+test=wrap +seed=1",
      "+test=sparse_early+offset_halves+offset_step_back +seed=1",
      "+test=registers +seed=1",
      "+test=core_reset+core_reset_phases +seed=1",
      "+test=fab_reset +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short_frames+merged_reclaim +seed=1",
      "+test=lead_registers+lead_hold_write+lead_burst+lead_merged+lead_merged_largest+lead_short+lead_long+lead_zero+lead_back_to_back+lead_offset+lead_cut+held_recheck +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/replay_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "replay_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/replay_top/setup.tcl",
    "sdc": [
      "constraints/replay_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
