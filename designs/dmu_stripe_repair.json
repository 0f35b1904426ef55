{
  "top": "dmu_stripe",
  "files": [
    "build/repair/src/rtl/dmu_pkg.sv",
    "build/repair/src/rtl/dmu_clock_gate.sv",
    "build/repair/src/rtl/dmu_coef_loader.sv",
    "build/repair/src/rtl/dmu_gray_blend.sv",
    "build/repair/src/rtl/dmu_input_buffer.sv",
    "build/repair/src/rtl/dmu_mbist_engine.sv",
    "build/repair/src/rtl/dmu_node_prefetch.sv",
    "build/repair/src/rtl/dmu_plane_interp.sv",
    "build/repair/src/rtl/dmu_reset_sync.sv",
    "build/repair/src/rtl/dmu_sram.sv",
    "build/repair/src/rtl/dmu_stripe.sv",
    "build/repair/src/rtl/dmu_stripe_cfg.sv",
    "build/repair/src/rtl/dmu_stripe_ctrl.sv",
    "build/repair/src/rtl/dmu_xtalk_mix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.061,
      "target_ns": 6.061
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmu_tb",
    "instance": "dut.u_stripe0",
    "files": [
      "build/repair/src/rtl/dmu_coef_cdc.sv",
      "build/repair/src/rtl/dmu_coef_dist.sv",
      "build/repair/src/rtl/dmu_jtag_tap.sv",
      "build/repair/src/rtl/dmu_line_seq.sv",
      "build/repair/src/rtl/dmu_mbist_seq.sv",
      "build/repair/src/rtl/dmu_packet_parser.sv",
      "build/repair/src/rtl/dmu_shadow_regs.sv",
      "build/repair/src/rtl/dmu_sync.sv",
      "build/repair/src/rtl/dmu_top.sv",
      "build/repair/src/tb/dmu_tb_pkg.sv",
      "build/repair/src/tb/dmu_tb_pixel_source.sv",
      "build/repair/src/tb/dmu_tb_coef_host.sv",
      "build/repair/src/tb/dmu_tb_jtag_host.sv",
      "build/repair/src/tb/dmu_tb_scoreboard.sv",
      "build/repair/src/tb/dmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=reset_clk",
      "+test=reset_coef",
      "+test=reset_jtag",
      "+test=frames",
      "+test=late_rows",
      "+test=blanking",
      "+test=mbist",
      "+test=backpressure",
      "+test=held_stripe",
      "+test=black_level"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/repair/src/model/dmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmu_stripe.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
