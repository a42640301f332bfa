{
  "top": "sbr_top",
  "files": [
    "rtl/sbr_pkg.sv",
    "rtl/sbr_sync.sv",
    "rtl/sbr_reset_sync.sv",
    "rtl/sbr_clock_gate.sv",
    "rtl/sbr_sram_ctx.sv",
    "rtl/sbr_sram_buf.sv",
    "rtl/sbr_clkgen.sv",
    "rtl/sbr_ahb_core.sv",
    "rtl/sbr_ahb.sv",
    "rtl/sbr_ctx.sv",
    "rtl/sbr_ingest.sv",
    "rtl/sbr_rate_params.sv",
    "rtl/sbr_rate_match.sv",
    "rtl/sbr_address.sv",
    "rtl/sbr_gather.sv",
    "rtl/sbr_drain.sv",
    "rtl/sbr_buffer.sv",
    "rtl/sbr_spread.sv",
    "rtl/sbr_pipe.sv",
    "rtl/sbr_top.sv"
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
      "model/sbr_model_pkg.sv",
      "tb/sbr_tb_pkg.sv",
      "tb/sbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +id_revision=2",
      "+test=redundancy +id_revision=2",
      "+test=repetition +id_revision=2",
      "+test=unpunctured +id_revision=2",
      "+test=lengths +id_revision=2",
      "+test=backpressure +seed=2 +id_revision=2",
      "+test=ahb_traffic +id_revision=2",
      "+test=core_reset +id_revision=2",
      "+test=ahb_reset +id_revision=2",
      "+test=mixed +seed=3 +id_revision=2",
      "+test=mixed +seed=4 +id_revision=2",
      "+test=flag_sequence +id_revision=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sbr_model_pkg.sv",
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
  }
}
