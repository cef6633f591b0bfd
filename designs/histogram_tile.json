{
  "top": "histogram_tile",
  "files": [
    "rtl/rasterizer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/histogram_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rasterizer_tb",
    "files": [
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
      "rtl/drain_merge.sv",
      "rtl/mbist.sv",
      "rtl/status_counters.sv",
      "rtl/jtag_tap.sv",
      "rtl/rasterizer.sv",
      "tb/fakeram7_256x256.sv",
      "tb/rasterizer_model.sv",
      "tb/rasterizer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
      "+test=self_test_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rasterizer_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/histogram_tile.mk",
    "sdc": [
      "constraints/histogram_tile_func.sdc"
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
