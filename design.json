{
  "top": "chdec_cluster",
  "files": [
    "rtl/chdec_pkg.sv",
    "rtl/chdec_bist_collar.sv",
    "rtl/chdec_bmu.sv",
    "rtl/chdec_boundary.sv",
    "rtl/chdec_bwd.sv",
    "rtl/chdec_clock_gate.sv",
    "rtl/chdec_cluster.sv",
    "rtl/chdec_core.sv",
    "rtl/chdec_crc24.sv",
    "rtl/chdec_fwd.sv",
    "rtl/chdec_llr.sv",
    "rtl/chdec_load_stage.sv",
    "rtl/chdec_loader.sv",
    "rtl/chdec_max4.sv",
    "rtl/chdec_mbist.sv",
    "rtl/chdec_output.sv",
    "rtl/chdec_qpp.sv",
    "rtl/chdec_ram_1024x32_2p.sv",
    "rtl/chdec_ram_512x64.sv",
    "rtl/chdec_ram_64x64.sv",
    "rtl/chdec_reset_sync.sv",
    "rtl/chdec_seq.sv",
    "rtl/chdec_stop.sv",
    "rtl/chdec_sync.sv",
    "rtl/chdec_tap.sv",
    "rtl/chdec_term.sv",
    "rtl/chdec_test.sv",
    "rtl/chdec_test_link_clk.sv",
    "rtl/chdec_test_link_tck.sv",
    "rtl/chdec_vit.sv",
    "rtl/chdec_vit_acs.sv",
    "rtl/chdec_vit_bm.sv",
    "rtl/chdec_vit_step.sv",
    "rtl/chdec_vit_trace.sv",
    "rtl/chdec_window_buffer.sv",
    "rtl/chdec_window_ctrl.sv",
    "rtl/chdec_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chdec_tb",
    "files": [
      "tb/chdec_test_pin_check.sv",
      "tb/chdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=early_stop",
      "+test=viterbi +seed=4",
      "+test=mixed",
      "+test=mixed_backpressure +seed=2",
      "+test=viterbi_queue",
      "+test=malformed +seed=3",
      "+test=mbist",
      "+test=mbist_order",
      "+test=resets +seed=5",
      "+test=reset_cross +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chdec_model.py",
  "macros": [
    "chdec_core",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chdec_cluster/config.mk",
    "sdc": [
      "constraints/chdec_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
