{
  "top": "meersburg_se",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/pcm_port.sv",
    "rtl/warp_line.sv",
    "rtl/warp_fir.sv",
    "rtl/cosine_table.sv",
    "rtl/band_analysis.sv",
    "rtl/mac_lane.sv",
    "rtl/weight_path.sv",
    "rtl/nn_engine.sv",
    "rtl/coef_unit.sv",
    "rtl/cfg_queue.sv",
    "rtl/cfg_port.sv",
    "rtl/meersburg_se.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "audio_clk",
      "period_ns": 488.28,
      "target_ns": 488.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "audio_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meersburg_se_tb",
    "files": [
      "tb/meersburg_se_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=audio_reset",
      "+test=packets",
      "+test=backpressure",
      "+test=weights",
      "+test=parameters",
      "+test=saturation",
      "+test=overrun +period_ns=18",
      "+test=crossings",
      "+test=sampling_point"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/meersburg_se_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/meersburg_se.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
