{
  "top": "aralia_src",
  "files": [
    "rtl/aralia_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_control.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/pixel_input.sv",
    "rtl/neighbourhood.sv",
    "rtl/neighbour_count.sv",
    "rtl/thin_rule.sv",
    "rtl/window_3x3.sv",
    "rtl/thin_stage.sv",
    "rtl/skeleton_classifier.sv",
    "rtl/graph_priority_encoder.sv",
    "rtl/graph_label_pool.sv",
    "rtl/graph_merge_table.sv",
    "rtl/graph_update_queue.sv",
    "rtl/graph_builder.sv",
    "rtl/violation_fifo.sv",
    "rtl/rule_evaluator.sv",
    "rtl/ahb_csr.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/mbist_checker.sv",
    "rtl/aralia_src.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/aralia_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
