{
  "top": "lire_port",
  "files": [
    "rtl/lire_pkg.sv",
    "rtl/lire_sync.sv",
    "rtl/lire_reset_sync.sv",
    "rtl/lire_clock_gate.sv",
    "rtl/lire_clock_select.sv",
    "rtl/lire_rx_capture.sv",
    "rtl/lire_elastic_fifo.sv",
    "rtl/lire_frame_parser.sv",
    "rtl/lire_retry_window.sv",
    "rtl/lire_rule_engine.sv",
    "rtl/lire_impair.sv",
    "rtl/lire_crc32.sv",
    "rtl/lire_insert_buffer.sv",
    "rtl/lire_tx_launch.sv",
    "rtl/lire_port_regs.sv",
    "rtl/lire_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_fclk",
      "period_ns": 0.9409,
      "target_ns": 0.9409
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lire_tb",
    "files": [
      "rtl/lire_sram_256x128.sv",
      "rtl/lire_rf_64x64.sv",
      "rtl/lire_replay_bank.sv",
      "rtl/lire_round_robin.sv",
      "rtl/lire_bank_arbiter.sv",
      "rtl/lire_crossbar.sv",
      "rtl/lire_page_list.sv",
      "rtl/lire_replay_manager.sv",
      "rtl/lire_counters.sv",
      "rtl/lire_register_bridge.sv",
      "rtl/lire_axi_slave.sv",
      "rtl/lire_fabric_pipe.sv",
      "rtl/lire_top.sv",
      "tb/lire_ref_pkg.sv",
      "tb/lire_tb.sv"
    ],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=smoke",
      "+test=rules",
      "+test=fcs_split",
      "+test=hold_dup",
      "+test=reinsert",
      "+test=bank_stress",
      "+test=window",
      "+test=credit",
      "+test=resets",
      "+test=axi",
      "+test=workload",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lire_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lire_port/settings.tcl",
    "sdc": [
      "constraints/lire_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_unimpaired_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
