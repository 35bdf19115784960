{
  "top": "thermal_tm",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_sync.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_crc32.sv",
    "rtl/tm_port_reset_bridge.sv",
    "rtl/tm_port_fifo.sv",
    "rtl/tm_port_message_fifo.sv",
    "rtl/tm_framer.sv",
    "rtl/tm_lane_tx.sv",
    "rtl/tm_link_control.sv",
    "rtl/tm_credit_rx.sv",
    "rtl/tm_port.sv",
    "rtl/tm_link_sram.sv",
    "rtl/tm_queue_regfile.sv",
    "rtl/tm_buffer_manager.sv",
    "rtl/tm_bank_scheduler.sv",
    "rtl/tm_dequeue_scheduler.sv",
    "rtl/tm_segmenter.sv",
    "rtl/tm_read_path.sv",
    "rtl/tm_revision.sv",
    "rtl/tm_apb_regs.sv",
    "rtl/thermal_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fab_tx_clk_0",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_rx_clk_0",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_tx_clk_1",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_rx_clk_1",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_tx_clk_2",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_rx_clk_2",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_tx_clk_3",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_rx_clk_3",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rx_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thermal_tm_tb",
    "files": [
      "tb/tm_tb_pkg.sv",
      "tb/tm_tb_memory_controller.sv",
      "tb/tm_tb_np_driver.sv",
      "tb/tm_tb_fabric.sv",
      "tb/tm_tb_port_checks.sv",
      "tb/thermal_tm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=hot_port",
      "+test=single_queue",
      "+test=reset_core",
      "+test=reset_apb +link_parity_fault=7",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=buffer_full",
      "+test=apb",
      "+test=limits_and_errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tm_ref.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "tm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/thermal_tm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Thermal-TM requirements",
      "Thermal-TM architecture",
      "Traffic manager throughput model"
    ]
  }
}