{
  "top": "tarsier_tsi",
  "files": [
    "rtl/tsi_pkg.sv",
    "rtl/tarsier_tsi.sv",
    "rtl/tsi_ahb_slave.sv",
    "rtl/tsi_clock_gate.sv",
    "rtl/tsi_clock_or.sv",
    "rtl/tsi_clock_switch.sv",
    "rtl/tsi_clock_test_mux.sv",
    "rtl/tsi_descriptor_queue.sv",
    "rtl/tsi_frame_buffer.sv",
    "rtl/tsi_gated_register.sv",
    "rtl/tsi_ingress_port.sv",
    "rtl/tsi_merge.sv",
    "rtl/tsi_merge_aligner.sv",
    "rtl/tsi_merge_egress.sv",
    "rtl/tsi_merge_frame_queue.sv",
    "rtl/tsi_merge_holding.sv",
    "rtl/tsi_register_bridge.sv",
    "rtl/tsi_registers.sv",
    "rtl/tsi_reset_sync.sv",
    "rtl/tsi_sram_256x128.sv",
    "rtl/tsi_sync.sv",
    "rtl/tsi_time_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref25_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "ref10_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tarsier_tsi_tb",
    "files": [
      "model/tsi_model_pkg.sv",
      "tb/tsi_tb_pkg.sv",
      "tb/tarsier_tsi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=single",
      "+test=all_ports",
      "+test=workload",
      "+test=backpressure",
      "+test=collisions",
      "+test=drops",
      "+test=time",
      "+test=time10",
      "+test=rate_switch",
      "+test=resets",
      "+test=ahb",
      "+test=egress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsi_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func25.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
