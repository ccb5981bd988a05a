{
  "top": "asrc_chip",
  "files": [
    "rtl/asrc_chip.sv",
    "rtl/asrc_core.sv",
    "rtl/cic_interp.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_engine.sv",
    "rtl/coef_sram.sv",
    "rtl/dwa.sv",
    "rtl/frame_ctrl.sv",
    "rtl/frame_timer.sv",
    "rtl/hb_interp.sv",
    "rtl/hist_sram.sv",
    "rtl/hist_writer.sv",
    "rtl/mac_lane.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/noise_shaper.sv",
    "rtl/ratio_tracker.sv",
    "rtl/reg_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/spi_slave.sv",
    "rtl/sync_cell.sv",
    "rtl/tdm_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "mclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "tdm_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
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
    "top": "asrc_tb",
    "files": [
      "tb/spi_master.sv",
      "tb/tdm_source.sv",
      "tb/element_monitor.sv",
      "tb/asrc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=coefload",
      "+test=mbist",
      "+test=resets",
      "+test=rates",
      "+test=lockloss",
      "+test=mirror",
      "+test=dc",
      "+test=handshake",
      "+test=window",
      "+test=concurrent"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/resampler.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/asrc_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Behavioral Synthesis vs RTL: Multi-Cycle Functionality",
      "High-Level Synthesis: Scheduling, Binding, and Inferred Hardware"
    ]
  }
}
