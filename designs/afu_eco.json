{
  "top": "afu",
  "files": [
    "build/eco/src/rtl/afu_clock_gate.v",
    "build/eco/src/rtl/afu_clock_mux.v",
    "build/eco/src/rtl/afu_sync.v",
    "build/eco/src/rtl/afu_reset_sync.v",
    "build/eco/src/rtl/afu_sram_512x64.v",
    "build/eco/src/rtl/afu_sram_256x32.v",
    "build/eco/src/rtl/afu_bank_if.v",
    "build/eco/src/rtl/afu_stream.v",
    "build/eco/src/rtl/afu_capture.v",
    "build/eco/src/rtl/afu_align_reader.v",
    "build/eco/src/rtl/afu_correlator.v",
    "build/eco/src/rtl/afu_align.v",
    "build/eco/src/rtl/afu_lane.v",
    "build/eco/src/rtl/afu_cordic.v",
    "build/eco/src/rtl/afu_image_out.v",
    "build/eco/src/rtl/afu_focus.v",
    "build/eco/src/rtl/afu_regs.v",
    "build/eco/src/rtl/afu_rp_sync.v",
    "build/eco/src/rtl/afu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afu_tb",
    "files": [
      "build/eco/src/tb/afu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_scale",
      "+test=profiles",
      "+test=long_dwell",
      "+test=control",
      "+test=stream",
      "+test=reset_port",
      "+test=reset_core",
      "+test=reset_both",
      "+test=skipped_waiting",
      "+test=skipped_arm",
      "+test=skipped_limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/afu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/afu/config.mk",
    "sdc": [
      "constraints/afu_func.sdc"
    ]
  },
  "goal": {
    "figure": "dwell_cycles_per_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
