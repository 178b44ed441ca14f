{
  "top": "ras_top",
  "files": [
    "rtl/common/ras_sync.sv",
    "rtl/common/ras_reset_sync.sv",
    "rtl/common/ras_clock_gate.sv",
    "rtl/common/ras_ram_128x64.sv",
    "rtl/common/ras_ram_64x64.sv",
    "rtl/slice/ras_slice_pkg.sv",
    "rtl/slice/ras_accumulate.sv",
    "rtl/slice/ras_bank_clear.sv",
    "rtl/slice/ras_bank_ports.sv",
    "rtl/slice/ras_buffer_control.sv",
    "rtl/slice/ras_coverage_table.sv",
    "rtl/slice/ras_lane.sv",
    "rtl/slice/ras_lanes.sv",
    "rtl/slice/ras_point_fifo.sv",
    "rtl/slice/ras_readout.sv",
    "rtl/slice/ras_slice.sv",
    "rtl/slice/ras_walker.sv",
    "rtl/top/ras_apb.sv",
    "rtl/top/ras_broadcast.sv",
    "rtl/top/ras_core_registers.sv",
    "rtl/top/ras_core_reset.sv",
    "rtl/top/ras_out_queue.sv",
    "rtl/top/ras_pixel_divider.sv",
    "rtl/top/ras_point_queue.sv",
    "rtl/top/ras_radius_divider.sv",
    "rtl/top/ras_receive.sv",
    "rtl/top/ras_receive_fifo.sv",
    "rtl/top/ras_resolve.sv",
    "rtl/top/ras_setup.sv",
    "rtl/top/ras_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ras_top_tb",
    "files": [
      "model/ras_model_pkg.sv",
      "tb/ras_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=reset_core",
      "+test=credit_sweep",
      "+test=reset_apb +then=counter_copy",
      "+test=reset_both",
      "+test=apb",
      "+test=settings +then=status_reset",
      "+test=markers +then=snapshot_reset",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ras_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ras_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ras_top/config.mk",
    "sdc": [
      "constraints/ras_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}