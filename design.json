{
  "top": "afu_row",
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
    "build/eco/src/rtl/afu.v",
    "rtl/afu_row.v"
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
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "AFU_ROW_BENCH"
    ],
    "plusargs": [
      "+test=workload +instance=0",
      "+test=full_scale +instance=1",
      "+test=profiles +instance=2",
      "+test=long_dwell +instance=3",
      "+test=control +instance=0",
      "+test=stream +instance=1",
      "+test=reset_port +instance=2",
      "+test=reset_core +instance=3",
      "+test=reset_both +instance=0",
      "+test=row_stream",
      "+test=row_registers",
      "+test=row_workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/afu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "afu"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/afu_row/synth.tcl",
    "sdc": [
      "constraints/afu_row_func.sdc"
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
