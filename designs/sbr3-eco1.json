{
  "top": "sbr_top",
  "files": [
    "build/sbr3-eco1/src/rtl/sbr_pkg.sv",
    "build/sbr3-eco1/src/rtl/sbr_sync.sv",
    "build/sbr3-eco1/src/rtl/sbr_reset_sync.sv",
    "build/sbr3-eco1/src/rtl/sbr_clock_gate.sv",
    "build/sbr3-eco1/src/rtl/sbr_sram_ctx.sv",
    "build/sbr3-eco1/src/rtl/sbr_sram_buf.sv",
    "build/sbr3-eco1/src/rtl/sbr_clkgen.sv",
    "build/sbr3-eco1/src/rtl/sbr_ahb_core.sv",
    "build/sbr3-eco1/src/rtl/sbr_ahb.sv",
    "build/sbr3-eco1/src/rtl/sbr_ctx.sv",
    "build/sbr3-eco1/src/rtl/sbr_ingest.sv",
    "build/sbr3-eco1/src/rtl/sbr_rate_params.sv",
    "build/sbr3-eco1/src/rtl/sbr_rate_match.sv",
    "build/sbr3-eco1/src/rtl/sbr_address.sv",
    "build/sbr3-eco1/src/rtl/sbr_gather.sv",
    "build/sbr3-eco1/src/rtl/sbr_drain.sv",
    "build/sbr3-eco1/src/rtl/sbr_buffer.sv",
    "build/sbr3-eco1/src/rtl/sbr_spread.sv",
    "build/sbr3-eco1/src/rtl/sbr_pipe.sv",
    "build/sbr3-eco1/src/rtl/sbr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbr_tb",
    "files": [
      "build/sbr3-eco1/src/model/sbr_model_pkg.sv",
      "build/sbr3-eco1/src/tb/sbr_tb_pkg.sv",
      "build/sbr3-eco1/src/tb/sbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redundancy",
      "+test=repetition",
      "+test=unpunctured",
      "+test=lengths",
      "+test=backpressure +seed=2",
      "+test=ahb_traffic",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=mixed +seed=3",
      "+test=mixed +seed=4",
      "+test=flag_sequence"
    ],
    "defines": [
      "SBR_NUM_PIPES=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sbr3-eco1/src/model/sbr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sbr_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "SBR_NUM_PIPES=3"
  ]
}
