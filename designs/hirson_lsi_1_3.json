{
  "top": "hirson_lsi",
  "files": [
    "build/fix/src/rtl/lsi_sync.sv",
    "build/fix/src/rtl/lsi_reset_sync.sv",
    "build/fix/src/rtl/lsi_clock_gate.sv",
    "build/fix/src/rtl/lsi_clock_delay.sv",
    "build/fix/src/rtl/lane_reset_bridge.sv",
    "build/fix/src/rtl/lane_rx_capture.sv",
    "build/fix/src/rtl/lane_rx_fifo.sv",
    "build/fix/src/rtl/lane_dec8b10b.sv",
    "build/fix/src/rtl/lane_enc8b10b.sv",
    "build/fix/src/rtl/lane_rs_parity.sv",
    "build/fix/src/rtl/lane_aligner.sv",
    "build/fix/src/rtl/lane_decoder.sv",
    "build/fix/src/rtl/lane_descrambler.sv",
    "build/fix/src/rtl/lane_source.sv",
    "build/fix/src/rtl/lane_tracker.sv",
    "build/fix/src/rtl/lane_elastic.sv",
    "build/fix/src/rtl/lane_impair.sv",
    "build/fix/src/rtl/lane_parity.sv",
    "build/fix/src/rtl/lane_scrambler.sv",
    "build/fix/src/rtl/lane_encoder.sv",
    "build/fix/src/rtl/lane_tx_fifo.sv",
    "build/fix/src/rtl/lane_tx_launch.sv",
    "build/fix/src/rtl/lane_regs.sv",
    "build/fix/src/rtl/lsi_lane.sv",
    "build/fix/src/rtl/signal_pipe.sv",
    "build/fix/src/rtl/bank_sram.sv",
    "build/fix/src/rtl/bank_ctrl.sv",
    "build/fix/src/rtl/lane_channel.sv",
    "build/fix/src/rtl/gen_input.sv",
    "build/fix/src/rtl/link_sequencer.sv",
    "build/fix/src/rtl/apb_regs.sv",
    "build/fix/src/rtl/cfg_bus.sv",
    "build/fix/src/rtl/event_out.sv",
    "build/fix/src/rtl/reset_ctrl.sv",
    "build/fix/src/rtl/hirson_lsi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_fclk_0",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "rx_fclk_1",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "rx_fclk_2",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "rx_fclk_3",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "rx_fclk_4",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "rx_fclk_5",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "rx_fclk_6",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "rx_fclk_7",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_0",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_1",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_2",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_3",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_4",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_5",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_6",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk_7",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hirson_lsi_tb",
    "files": [
      "build/fix/src/tb/lsi_model.sv",
      "build/fix/src/tb/lsi_rx_source.sv",
      "build/fix/src/tb/lsi_axis_source.sv",
      "build/fix/src/tb/lsi_tx_monitor.sv",
      "build/fix/src/tb/lsi_checker.sv",
      "build/fix/src/tb/hirson_lsi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_dp",
      "+test=skew_frl",
      "+test=rate_change",
      "+test=impair",
      "+test=impair_gen",
      "+test=gen_rates",
      "+test=apb",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=delay_change",
      "+test=fill_change",
      "+test=fill_gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/src/tb/lsi_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "lsi_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hirson_lsi.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
