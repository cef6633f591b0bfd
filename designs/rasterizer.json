{
  "top": "rasterizer",
  "files": [
    "rtl/rasterizer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/sram_256x256.sv",
    "rtl/acq_input.sv",
    "rtl/async_fifo.sv",
    "rtl/write_control.sv",
    "rtl/corner_buffer.sv",
    "rtl/read_sequencer.sv",
    "rtl/broadcast.sv",
    "rtl/histogram_tile.sv",
    "rtl/drain_merge.sv",
    "rtl/mbist.sv",
    "rtl/status_counters.sv",
    "rtl/jtag_tap.sv",
    "rtl/rasterizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "acq_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "jtag_tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rasterizer_tb",
    "files": [
      "tb/fakeram7_256x256.sv",
      "tb/rasterizer_model.sv",
      "tb/rasterizer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_input",
      "+test=reset_test",
      "+test=reset_minimum",
      "+test=malformed",
      "+test=clear",
      "+test=self_test",
      "+test=self_test_reset",
      "+test=saturation",
      "+test=status_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rasterizer_model.sv",
  "macros": [
    "fakeram7_256x256",
    "histogram_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rasterizer.mk",
    "sdc": [
      "constraints/rasterizer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": 8192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
