{
  "top": "surigao_rss",
  "files": [
    "rtl/surigao_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/bank_array.sv",
    "rtl/bank_port.sv",
    "rtl/bank_ram.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/config_mirror.sv",
    "rtl/config_table_crossing.sv",
    "rtl/event_bank.sv",
    "rtl/event_counter.sv",
    "rtl/event_snapshot.sv",
    "rtl/flush_gather.sv",
    "rtl/flush_handshake.sv",
    "rtl/frame_parser.sv",
    "rtl/gray_decode.sv",
    "rtl/gray_decode_pipeline.sv",
    "rtl/gray_sync.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_buffer_core.sv",
    "rtl/lane_buffer_rx.sv",
    "rtl/lane_front.sv",
    "rtl/lane_front_tracker.sv",
    "rtl/lane_regfile.sv",
    "rtl/lane_writer.sv",
    "rtl/order_lookup.sv",
    "rtl/order_stage.sv",
    "rtl/queue_state.sv",
    "rtl/reset_sync.sv",
    "rtl/status_sync.sv",
    "rtl/stream_buffer.sv",
    "rtl/surigao_core.sv",
    "rtl/sync_cell.sv",
    "rtl/table_ram.sv",
    "rtl/clock_select.sv",
    "rtl/toeplitz_hash.sv",
    "rtl/tuple_order.sv",
    "rtl/surigao_rss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "surigao_rss_tb",
    "files": [
      "tb/surigao_tb_pkg.sv",
      "tb/surigao_rss_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ipv4_line +seed=1",
      "+test=ipv6_line +seed=2",
      "+test=mixed_sizes +seed=3",
      "+test=backpressure +seed=4",
      "+test=rx_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=ahb_reset +seed=7",
      "+test=registers +seed=8",
      "+test=timeout_sweep +seed=9",
      "+test=hash +seed=10",
      "+test=truncation +seed=11",
      "+test=lane_enable +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/records.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
