{
  "top": "ofdr",
  "files": [
    "rtl/ofdr_tables_pkg.sv",
    "rtl/ofdr_pkg.sv",
    "rtl/ofdr.sv",
    "rtl/ofdr_broadcast.sv",
    "rtl/ofdr_buffer.sv",
    "rtl/ofdr_clock_gate.sv",
    "rtl/ofdr_fft.sv",
    "rtl/ofdr_fft_butterfly.sv",
    "rtl/ofdr_fft_delay.sv",
    "rtl/ofdr_fft_memory_address.sv",
    "rtl/ofdr_fft_pair.sv",
    "rtl/ofdr_fft_stage.sv",
    "rtl/ofdr_fft_twiddle.sv",
    "rtl/ofdr_frontend.sv",
    "rtl/ofdr_frontend_cordic.sv",
    "rtl/ofdr_frontend_divider.sv",
    "rtl/ofdr_frontend_events.sv",
    "rtl/ofdr_frontend_horner.sv",
    "rtl/ofdr_frontend_interpolator.sv",
    "rtl/ofdr_frontend_queue.sv",
    "rtl/ofdr_host.sv",
    "rtl/ofdr_host_bus.sv",
    "rtl/ofdr_host_registers.sv",
    "rtl/ofdr_lane.sv",
    "rtl/ofdr_lane_butterfly.sv",
    "rtl/ofdr_lane_centroid.sv",
    "rtl/ofdr_lane_inverse.sv",
    "rtl/ofdr_lane_peak.sv",
    "rtl/ofdr_lane_power.sv",
    "rtl/ofdr_lane_sequencer.sv",
    "rtl/ofdr_lane_spectrum.sv",
    "rtl/ofdr_lane_table.sv",
    "rtl/ofdr_lane_twiddle.sv",
    "rtl/ofdr_lane_window.sv",
    "rtl/ofdr_reset_sync.sv",
    "rtl/ofdr_revision_bit.sv",
    "rtl/ofdr_results.sv",
    "rtl/ofdr_sram_1p512x64.sv",
    "rtl/ofdr_sram_2p256x32.sv",
    "rtl/ofdr_sram_2p512x32.sv",
    "rtl/ofdr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "hclk",
      "period_ns": 15.384,
      "target_ns": 15.384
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
    "top": "ofdr_tb",
    "files": [
      "tb/ofdr_tb_pkg.sv",
      "tb/ofdr_ahb_monitor.sv",
      "tb/ofdr_result_checker.sv",
      "tb/ofdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=host",
      "+test=records",
      "+test=frontend",
      "+test=corners",
      "+test=tables",
      "+test=boundary",
      "+test=reset_phases",
      "+test=reset_phases +verilator+rand+reset+2 +verilator+seed+2",
      "+test=scan_reset",
      "+test=reset_overlap +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/numerics.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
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
    "figure": "bench_sweep_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
