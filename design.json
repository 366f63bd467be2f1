{
  "top": "dcoh",
  "files": [
    "rtl/dcoh_pkg.sv",
    "rtl/dcoh.sv",
    "rtl/dcoh_ahb_bridge.sv",
    "rtl/dcoh_blocked_queue.sv",
    "rtl/dcoh_clock_gate.sv",
    "rtl/dcoh_csr.sv",
    "rtl/dcoh_filter.sv",
    "rtl/dcoh_l2_rx.sv",
    "rtl/dcoh_l2_tx.sv",
    "rtl/dcoh_line_buffer.sv",
    "rtl/dcoh_link_rx.sv",
    "rtl/dcoh_link_tx.sv",
    "rtl/dcoh_reset_sync.sv",
    "rtl/dcoh_rf_64x64.sv",
    "rtl/dcoh_snoop_ctrl.sv",
    "rtl/dcoh_sram_256x128.sv",
    "rtl/dcoh_sync.sv",
    "rtl/dcoh_tracker.sv",
    "rtl/dcoh_turn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.886,
      "target_ns": 0.886
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dcoh_tb",
    "files": [
      "tb/dcoh_tb_pkg.sv",
      "tb/dcoh_ref_model.sv",
      "tb/dcoh_scoreboard.sv",
      "tb/dcoh_host_link.sv",
      "tb/dcoh_l2_model.sv",
      "tb/dcoh_ahb_master.sv",
      "tb/dcoh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=evict",
      "+test=blocked",
      "+test=credits",
      "+test=flood",
      "+test=ecc",
      "+test=registers",
      "+test=reset_main",
      "+test=reset_ahb",
      "+test=reset_skew"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dcoh_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
