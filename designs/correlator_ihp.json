{
  "top": "correlator",
  "files": [
    "rtl/correlator_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/ahb_slave.sv",
    "rtl/corner_turn.sv",
    "rtl/correlator.sv",
    "rtl/cross_multiplier.sv",
    "rtl/delay_line.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_carry_save_tree.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/frame_scheduler.sv",
    "rtl/hann_rom.sv",
    "rtl/host_bridge.sv",
    "rtl/integration_control.sv",
    "rtl/phase_rotator.sv",
    "rtl/product_sum.sv",
    "rtl/real_split.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/sine_rom.sv",
    "rtl/sync_bit.sv",
    "rtl/window.sv",
    "rtl/window_buffer.sv",
    "rtl/window_multiplier.sv",
    "rtl/kit/ihp/clock_gate.sv",
    "rtl/kit/ihp/clock_mux.sv",
    "rtl/kit/ihp/sram_bank.sv",
    "rtl/kit/ihp/sram_delay_line.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_dig",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dig_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "correlator_tb",
    "files": [
      "tb/correlator_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=max_delay",
      "+test=nyquist",
      "+test=commit_every_frame",
      "+test=blanked",
      "+test=dig_fast",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_dig",
      "+test=reset_fab",
      "+test=reset_min +seed=3",
      "+test=fifo_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/correlator_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/correlator.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin_set",
    "claimed": 5.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
