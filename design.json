{
  "top": "fws_top",
  "files": [
    "rtl/fws_pkg.sv",
    "rtl/fws_sync.sv",
    "rtl/fws_reset_sync.sv",
    "rtl/fws_clock_gate.sv",
    "rtl/fws_clock_mux.sv",
    "rtl/fws_revision.sv",
    "rtl/fws_sram_512x64.sv",
    "rtl/fws_sram_256x48.sv",
    "rtl/fws_skid_buffer.sv",
    "rtl/fws_bist_collar.sv",
    "rtl/fws_die_arbiter.sv",
    "rtl/fws_die_alloc.sv",
    "rtl/fws_page_table.sv",
    "rtl/fws_ingress.sv",
    "rtl/fws_desc_table.sv",
    "rtl/fws_bank_slice.sv",
    "rtl/fws_xbar.sv",
    "rtl/fws_chan_engine.sv",
    "rtl/fws_status.sv",
    "rtl/fws_csr.sv",
    "rtl/fws_apb_slave.sv",
    "rtl/fws_tap.sv",
    "rtl/fws_mbist.sv",
    "rtl/fws_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fws_tb",
    "files": [
      "tb/fws_tb_pkg.sv",
      "tb/fws_tb_score.sv",
      "tb/fws_tb_apb.sv",
      "tb/fws_tb_tap.sv",
      "tb/fws_tb_cache.sv",
      "tb/fws_tb_channel.sv",
      "tb/fws_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cancel",
      "+test=grant",
      "+test=timeout",
      "+test=rewrite",
      "+test=fail",
      "+test=stall",
      "+test=reset",
      "+test=regs",
      "+test=tap",
      "+test=mbist",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fws_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fws_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
