{
  "top": "canberra_fs",
  "files": [
    "rtl/fs_pkg.sv",
    "rtl/canberra_fs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fl", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fl_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "canberra_fs_tb",
    "files": ["model/canberra_fs_ref.sv", "tb/canberra_fs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/canberra_fs_ref.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/capture.sdc"]},
  "goal": {"figure": "bench_fill_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
