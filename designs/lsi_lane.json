{
  "top": "lsi_lane",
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
    "rtl/lsi_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_fclk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "tx_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hirson_lsi_tb",
    "files": [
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
      "rtl/hirson_lsi.sv",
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
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsi_model.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsi_lane.func.sdc"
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