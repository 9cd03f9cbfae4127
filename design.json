{
  "top": "pompano_rsz",
  "files": [
    "rtl/rsz_pkg.sv",
    "rtl/rsz_clock_gate.sv",
    "rtl/rsz_reset_sync.sv",
    "rtl/rsz_sram.sv",
    "rtl/rsz_axis_in.sv",
    "rtl/rsz_axis_out.sv",
    "rtl/rsz_regfile.sv",
    "rtl/rsz_bist_if.sv",
    "rtl/rsz_lane_ctrl.sv",
    "rtl/rsz_hscale.sv",
    "rtl/rsz_vaccum.sv",
    "rtl/rsz_rowbuf.sv",
    "rtl/rsz_vinterp.sv",
    "rtl/rsz_hinterp.sv",
    "rtl/rsz_normalize.sv",
    "rtl/rsz_pack.sv",
    "rtl/rsz_lane.sv",
    "rtl/pompano_rsz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pompano_rsz_tb",
    "files": [
      "tb/rsz_tb_pkg.sv",
      "tb/rsz_tb_reset_window.sv",
      "tb/rsz_tb_axil_master.sv",
      "tb/rsz_tb_dma_sink.sv",
      "tb/pompano_rsz_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=narrow+extremes",
      "+test=shortfall+status",
      "+test=update",
      "+test=resets",
      "+test=overflow",
      "+test=cancel",
      "+test=bist+bist_slot",
      "+test=bist_overlap+bist_kept",
      "+test=bist_boundary+bist_pair+bist_front",
      "+test=backpressure+axil"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsz_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_pixels_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
