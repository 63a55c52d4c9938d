{
  "top": "sge_top",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_sram_64x256.sv",
    "rtl/sge_rf_128x64.sv",
    "rtl/sge_rf_64x64.sv",
    "rtl/sge_intake.sv",
    "rtl/sge_header.sv",
    "rtl/sge_payload.sv",
    "rtl/sge_delta.sv",
    "rtl/sge_ranges.sv",
    "rtl/sge_merge.sv",
    "rtl/sge_trim.sv",
    "rtl/sge_lane_status.sv",
    "rtl/sge_lane.sv",
    "rtl/sge_reset_bypass.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_count_enable.sv",
    "rtl/sge_seg_in.sv",
    "rtl/sge_sel_decode.sv",
    "rtl/sge_gather.sv",
    "rtl/sge_metal_bit.sv",
    "rtl/sge_regs.sv",
    "rtl/sge_ctrl.sv",
    "rtl/sge_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=intake",
      "+test=latency",
      "+test=batches",
      "+test=errors",
      "+test=mask,change_hold,change_late,change_example,change_join,change_busy_port,change_disable_mid,change_keep_late,change_join_window,change_keep_ahead,change_disabled_restart,change_keep_restart",
      "+test=bank",
      "+test=share",
      "+test=random",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tlast"
    ]
  },
  "flow": {
    "config": "flow/sge_top/config.mk",
    "sdc": [
      "constraints/sge_top.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "sge_lane"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
