{
  "top": "ace",
  "files": [
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/pkt_rx.sv",
    "rtl/regs.sv",
    "rtl/xsort_cmp.sv",
    "rtl/xsort.sv",
    "rtl/edge_step.sv",
    "rtl/span_fill.sv",
    "rtl/pix_rx.sv",
    "rtl/pix_fifo.sv",
    "rtl/group_fifo.sv",
    "rtl/run_cut.sv",
    "rtl/label_pick.sv",
    "rtl/label_first3.sv",
    "rtl/label_combine.sv",
    "rtl/run_label.sv",
    "rtl/blob_acc.sv",
    "rtl/div_radix16.sv",
    "rtl/blob_match.sv",
    "rtl/res_tx.sv",
    "rtl/ace.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_pix",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ace_tb",
    "files": [
      "tb/ace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +seed=1",
      "+test=reset_pix +seed=2",
      "+test=reset_both +seed=3",
      "+test=backpressure +seed=4",
      "+test=lane_hang",
      "+test=u_merge",
      "+test=labels",
      "+test=bands",
      "+test=latency",
      "+test=webs",
      "+test=core_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ace_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
