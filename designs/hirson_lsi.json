{
  "top": "hirson_lsi",
  "files": [
    "rtl/lsi_sync.sv",
    "rtl/lsi_reset_sync.sv",
    "rtl/lsi_clock_gate.sv",
    "rtl/lsi_clock_delay.sv",
    "rtl/lane_reset_bridge.sv",
    "rtl/lane_rx_capture.sv",
    "rtl/lane_rx_fifo.sv",
    "rtl/lane_dec8b10b.sv",
    "rtl/lane_enc8b10b.sv",
    "rtl/lane_rs_parity.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_source.sv",
    "rtl/lane_tracker.sv",
    "rtl/lane_elastic.sv",
    "rtl/lane_impair.sv",
    "rtl/lane_parity.sv",
    "rtl/lane_scrambler.sv",
    "rtl/lane_encoder.sv",
    "rtl/lane_tx_fifo.sv",
    "rtl/lane_tx_launch.sv",
    "rtl/lane_regs.sv",
    "rtl/lsi_lane.sv",
    "rtl/signal_pipe.sv",
    "rtl/bank_sram.sv",
    "rtl/bank_ctrl.sv",
    "rtl/lane_channel.sv",
    "rtl/gen_input.sv",
    "rtl/link_sequencer.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_bus.sv",
    "rtl/event_out.sv",
    "rtl/reset_ctrl.sv",
    "rtl/hirson_lsi.sv"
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
      "tb/lsi_model.sv",
      "tb/lsi_rx_source.sv",
      "tb/lsi_axis_source.sv",
      "tb/lsi_tx_monitor.sv",
      "tb/lsi_checker.sv",
      "tb/hirson_lsi_tb.sv"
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
  "model": "tb/lsi_model.sv",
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