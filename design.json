{
  "top": "ascan",
  "files": [
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cam_ingest.sv",
    "rtl/bg_median.sv",
    "rtl/line_writer.sv",
    "rtl/line_reader.sv",
    "rtl/core_config.sv",
    "rtl/kremap.sv",
    "rtl/interpolator.sv",
    "rtl/dispersion.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay.sv",
    "rtl/fft_ring.sv",
    "rtl/fft_rotate_j.sv",
    "rtl/fft_rotate_w16.sv",
    "rtl/fft_rotate.sv",
    "rtl/fft.sv",
    "rtl/log_magnitude.sv",
    "rtl/bin_output.sv",
    "rtl/ascan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cam_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ascan_tb",
    "files": [
      "tb/ascan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=registers",
      "+test=core_reset",
      "+test=cam_reset",
      "+test=stalls",
      "+test=stall_long",
      "+test=lengths",
      "+test=gaps",
      "+test=mixed",
      "+test=reset_release",
      "+test=grade125"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ascan_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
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
