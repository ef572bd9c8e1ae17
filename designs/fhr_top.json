{
  "top": "fhr_top",
  "files": [
    "rtl/fhr_pkg.sv",
    "rtl/fhr_clock_gate.sv",
    "rtl/fhr_lane_skid.sv",
    "rtl/fhr_parser.sv",
    "rtl/fhr_port.sv",
    "rtl/fhr_port_regs.sv",
    "rtl/fhr_qm_arbiter.sv",
    "rtl/fhr_qm_lane_buffer.sv",
    "rtl/fhr_qm_rebuild.sv",
    "rtl/fhr_queue_manager.sv",
    "rtl/fhr_reset_sync.sv",
    "rtl/fhr_seq_checker.sv",
    "rtl/fhr_sram_256x32.sv",
    "rtl/fhr_sram_256x64.sv",
    "rtl/fhr_staging_fifo.sv",
    "rtl/fhr_stream_table.sv",
    "rtl/fhr_sync.sv",
    "rtl/fhr_xbar_sender.sv",
    "rtl/fhr_allocator.sv",
    "rtl/fhr_cfg_decoder.sv",
    "rtl/fhr_crossbar.sv",
    "rtl/fhr_latency_monitor.sv",
    "rtl/fhr_status_port.sv",
    "rtl/fhr_slice.sv",
    "rtl/fhr_ingress_slice.sv",
    "rtl/fhr_top.sv",
    "rtl/fhr_xbar_input_buffer.sv",
    "rtl/fhr_late_select.sv",
    "rtl/fhr_any.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mac0_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac1_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac2_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac3_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac4_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac5_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac6_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac7_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhr_tb",
    "files": [
      "tb/fhr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=mac_reset",
      "+test=parser",
      "+test=config",
      "+test=burst",
      "+test=random +seed=1",
      "+test=first_frame +seed=2",
      "+test=queues",
      "+test=carriers",
      "+test=frames",
      "+test=short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhr_model/__init__.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fhr_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhr_top/config.mk",
    "sdc": [
      "constraints/fhr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
