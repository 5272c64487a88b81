{
  "top": "meersburg_se",
  "files": [
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/clock_mux.sv",
    "build/eco/tree/rtl/sync_2ff.sv",
    "build/eco/tree/rtl/reset_sync.sv",
    "build/eco/tree/rtl/sram_512x64.sv",
    "build/eco/tree/rtl/sram_256x32.sv",
    "build/eco/tree/rtl/sram_256x16.sv",
    "build/eco/tree/rtl/pcm_port.sv",
    "build/eco/tree/rtl/warp_line.sv",
    "build/eco/tree/rtl/warp_fir.sv",
    "build/eco/tree/rtl/cosine_table.sv",
    "build/eco/tree/rtl/band_analysis.sv",
    "build/eco/tree/rtl/mac_lane.sv",
    "build/eco/tree/rtl/weight_path.sv",
    "build/eco/tree/rtl/nn_engine.sv",
    "build/eco/tree/rtl/coef_unit.sv",
    "build/eco/tree/rtl/cfg_queue.sv",
    "build/eco/tree/rtl/cfg_port.sv",
    "build/eco/tree/rtl/meersburg_se.sv"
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
      "build/eco/tree/tb/meersburg_se_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco1"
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
      "+test=sampling_point",
      "+test=disabled_hop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/meersburg_se_model.py",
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
