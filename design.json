{
  "top": "canberra_fs",
  "files": [
    "rtl/fs_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/canberra_fs.sv",
    "rtl/channel_scheduler.sv",
    "rtl/channel_select.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/command_order.sv",
    "rtl/command_register.sv",
    "rtl/command_unit.sv",
    "rtl/core_registers.sv",
    "rtl/die_queue.sv",
    "rtl/die_state.sv",
    "rtl/drain.sv",
    "rtl/drain_order.sv",
    "rtl/fifo_ram.sv",
    "rtl/fifo_read_side.sv",
    "rtl/fifo_tag_array.sv",
    "rtl/fifo_write_side.sv",
    "rtl/fill_skid.sv",
    "rtl/find_first.sv",
    "rtl/fragment_fifo.sv",
    "rtl/pointer_sync.sv",
    "rtl/queue_ram.sv",
    "rtl/request_intake.sv",
    "rtl/reset_sync.sv",
    "rtl/restart_control.sv",
    "rtl/scatter.sv",
    "rtl/slot_table.sv",
    "rtl/stage_bank.sv",
    "rtl/stage_ram.sv",
    "rtl/staging.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fl",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "port": "fl_rst_n",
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
    "top": "canberra_fs_tb",
    "files": [
      "model/canberra_fs_ref.sv",
      "tb/canberra_fs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleaved",
      "+test=promote",
      "+test=reset_core",
      "+test=reset_fl",
      "+test=reset_ahb",
      "+test=backpressure",
      "+test=errors",
      "+test=registers",
      "+test=same_die",
      "+test=random +seed=1",
      "+test=test_modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/canberra_fs_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
