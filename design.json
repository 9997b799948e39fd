{
  "top": "rcp",
  "files": [
    "rtl/rcp.sv",
    "rtl/rcp_beam_calibrate.sv",
    "rtl/rcp_beam_search.sv",
    "rtl/rcp_beam_twiddle.sv",
    "rtl/rcp_beamformer.sv",
    "rtl/rcp_clock_gate.sv",
    "rtl/rcp_cube.sv",
    "rtl/rcp_det_cfar.sv",
    "rtl/rcp_det_list.sv",
    "rtl/rcp_det_local_max.sv",
    "rtl/rcp_det_magnitude.sv",
    "rtl/rcp_detector.sv",
    "rtl/rcp_fft_ctrl.sv",
    "rtl/rcp_fft_engine.sv",
    "rtl/rcp_ingest.sv",
    "rtl/rcp_ingest_fifo.sv",
    "rtl/rcp_regfile.sv",
    "rtl/rcp_report.sv",
    "rtl/rcp_reset_sync.sv",
    "rtl/rcp_ring.sv",
    "rtl/rcp_sequencer.sv",
    "rtl/rcp_sram_1p512x64.sv",
    "rtl/rcp_sram_1p64x64.sv",
    "rtl/rcp_sram_2p512x16.sv",
    "rtl/rcp_sync.sv",
    "rtl/rcp_track_assoc.sv",
    "rtl/rcp_track_distance.sv",
    "rtl/rcp_tracker.sv",
    "rtl/rcp_twiddle_rom.sv",
    "rtl/rcp_window_rom.sv",
    "rtl/rcp_xbar_addr.sv",
    "rtl/rcp_xbar_read.sv",
    "rtl/rcp_xbar_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_rx",
      "period_ns": 16.026,
      "target_ns": 16.026
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcp_tb",
    "files": [
      "model/rcp_model_pkg.sv",
      "tb/rcp_bench.sv",
      "tb/rcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=readback",
      "+test=markers",
      "+test=overflow",
      "+test=limits",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rcp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Realization of Video Stitching Algorithm on FPGAs"
    ]
  }
}