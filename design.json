{
  "top": "ilkrx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_cell.sv",
    "rtl/sram_2clk_64x64.sv",
    "rtl/sram_bank_256x256.sv",
    "rtl/sram_link_256x32.sv",
    "rtl/reset_control.sv",
    "rtl/rx_clock_mux.sv",
    "rtl/rx_capture.sv",
    "rtl/elastic_buffer.sv",
    "rtl/burst_parser.sv",
    "rtl/cell_cutter.sv",
    "rtl/enqueue.sv",
    "rtl/free_list.sv",
    "rtl/vfifo_manager.sv",
    "rtl/dequeue.sv",
    "rtl/flow_control.sv",
    "rtl/apb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/clock_switch_cell.sv",
    "rtl/event_counter.sv",
    "rtl/skid_size.sv",
    "rtl/linked_list.sv",
    "rtl/ilkrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.67796,
      "target_ns": 0.67796
    },
    {
      "port": "rx_clk_a",
      "period_ns": 1.29937,
      "target_ns": 1.29937
    },
    {
      "port": "rx_clk_b",
      "period_ns": 2.68024,
      "target_ns": 2.68024
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilkrx_tb",
    "files": [
      "model/ilkrx_ref.sv",
      "tb/ilkrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mode_b +seed=2",
      "+test=rate_switch +seed=3",
      "+test=rx_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=errors +seed=7",
      "+test=admission +seed=8",
      "+test=flow_control +seed=9",
      "+test=backpressure +seed=10",
      "+test=registers +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ilkrx_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interlaken Protocol Definition, Revision 1.2"
    ]
  }
}