{
  "top": "sge_top",
  "files": [
    "build/coalesce_saturate/tree/rtl/sge_pkg.sv",
    "build/coalesce_saturate/tree/rtl/sge_sync.sv",
    "build/coalesce_saturate/tree/rtl/sge_clock_gate.sv",
    "build/coalesce_saturate/tree/rtl/sge_sram_64x256.sv",
    "build/coalesce_saturate/tree/rtl/sge_rf_128x64.sv",
    "build/coalesce_saturate/tree/rtl/sge_rf_64x64.sv",
    "build/coalesce_saturate/tree/rtl/sge_intake.sv",
    "build/coalesce_saturate/tree/rtl/sge_header.sv",
    "build/coalesce_saturate/tree/rtl/sge_payload.sv",
    "build/coalesce_saturate/tree/rtl/sge_delta.sv",
    "build/coalesce_saturate/tree/rtl/sge_ranges.sv",
    "build/coalesce_saturate/tree/rtl/sge_merge.sv",
    "build/coalesce_saturate/tree/rtl/sge_trim.sv",
    "build/coalesce_saturate/tree/rtl/sge_lane_status.sv",
    "build/coalesce_saturate/tree/rtl/sge_lane.sv",
    "build/coalesce_saturate/tree/rtl/sge_reset_bypass.sv",
    "build/coalesce_saturate/tree/rtl/sge_reset_sync.sv",
    "build/coalesce_saturate/tree/rtl/sge_count_enable.sv",
    "build/coalesce_saturate/tree/rtl/sge_seg_in.sv",
    "build/coalesce_saturate/tree/rtl/sge_sel_decode.sv",
    "build/coalesce_saturate/tree/rtl/sge_gather.sv",
    "build/coalesce_saturate/tree/rtl/sge_metal_bit.sv",
    "build/coalesce_saturate/tree/rtl/sge_regs.sv",
    "build/coalesce_saturate/tree/rtl/sge_ctrl.sv",
    "build/coalesce_saturate/tree/rtl/sge_top.sv"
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
      "build/coalesce_saturate/tree/tb/sge_tb.sv"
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
      "+test=batches,mask,change_hold,change_late,change_example,change_join,change_busy_port,change_disable_mid,change_keep_late,change_join_window,change_keep_ahead,change_disabled_restart,change_keep_restart",
      "+test=errors",
      "+test=bank",
      "+test=share",
      "+test=random,coalesce_random",
      "+test=core_reset,coalesce_resets",
      "+test=apb_reset",
      "+test=tlast,coalesce_directed",
      "+test=coalesce_workload"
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
