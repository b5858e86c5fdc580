{
  "top": "vtx_chip",
  "files": [
    "build/eco2/rtl/vtx_pkg.sv",
    "build/eco2/rtl/vtx_bin_xbar.sv",
    "build/eco2/rtl/vtx_cdc_fifo.sv",
    "build/eco2/rtl/vtx_chip.sv",
    "build/eco2/rtl/vtx_clock_gate.sv",
    "build/eco2/rtl/vtx_clock_mux.sv",
    "build/eco2/rtl/vtx_cluster_route.sv",
    "build/eco2/rtl/vtx_core.sv",
    "build/eco2/rtl/vtx_hist_bank.sv",
    "build/eco2/rtl/vtx_lane.sv",
    "build/eco2/rtl/vtx_lane_divider.sv",
    "build/eco2/rtl/vtx_lane_multiplier.sv",
    "build/eco2/rtl/vtx_link_rx.sv",
    "build/eco2/rtl/vtx_mbist.sv",
    "build/eco2/rtl/vtx_mbist_collar.sv",
    "build/eco2/rtl/vtx_pair_sched.sv",
    "build/eco2/rtl/vtx_regs.sv",
    "build/eco2/rtl/vtx_reset_ctrl.sv",
    "build/eco2/rtl/vtx_reset_sync.sv",
    "build/eco2/rtl/vtx_spi.sv",
    "build/eco2/rtl/vtx_sram_1p256x64.sv",
    "build/eco2/rtl/vtx_sram_1p512x32.sv",
    "build/eco2/rtl/vtx_sram_2p256x32.sv",
    "build/eco2/rtl/vtx_station.sv",
    "build/eco2/rtl/vtx_sync.sv",
    "build/eco2/rtl/vtx_track_former.sv",
    "build/eco2/rtl/vtx_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vtx_chip_tb",
    "files": [
      "build/eco2/tb/vtx_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exact",
      "+test=windows",
      "+test=lanes",
      "+test=hazard",
      "+test=hotbank",
      "+test=overload",
      "+test=saturation",
      "+test=bist",
      "+test=resets +frameend",
      "+test=spi",
      "+test=frameloss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/model/vtx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "vtx_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tracks_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
