{
  "top": "rtx_sender",
  "files": [
    "rtl/rtx_sync.sv",
    "rtl/rtx_reset_sync.sv",
    "rtl/rtx_reset_sync_hold.sv",
    "rtl/rtx_clock_gate.sv",
    "rtl/rtx_sram_sp512x64.sv",
    "rtl/rtx_sram_tp512x32.sv",
    "rtl/rtx_ingress.sv",
    "rtl/rtx_ingress_fifo.sv",
    "rtl/rtx_csr.sv",
    "rtl/rtx_icrc.sv",
    "rtl/rtx_replay_store.sv",
    "rtl/rtx_qp_context.sv",
    "rtl/rtx_retransmit.sv",
    "rtl/rtx_scheduler.sv",
    "rtl/rtx_pacer.sv",
    "rtl/rtx_segmenter.sv",
    "rtl/rtx_header_gen.sv",
    "rtl/rtx_tx_output.sv",
    "rtl/rtx_sender.sv"
  ],
  "inc": [],
  "defines": [
    "RTX_PACING"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ing",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_axi",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ing_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtx_tb",
    "files": [
      "tb/rtx_model.sv",
      "tb/rtx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "RTX_PACING"
    ],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nak +seed=3 +pace=nak",
      "+test=acks +seed=4 +pace=hol",
      "+test=timeout +seed=5",
      "+test=ring +seed=6 +pace=spacing",
      "+test=csr +seed=7 +pace=registers",
      "+test=reset_ingress +seed=8",
      "+test=reset_core +seed=9 +pace=reset",
      "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=mix +seed=11 +pace=mix",
      "+test=all_qps +seed=11 +pace=writes",
      "+test=priority +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rtx_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rtx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
