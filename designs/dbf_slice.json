{
  "top": "dbf_slice",
  "files": [
    "rtl/pkg/dbf_pkg.sv",
    "rtl/common/*.sv",
    "rtl/mem/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tb_dbf_slice",
    "files": ["tb/tb_dbf_slice.sv"],
    "inc": [],
    "data": [
      "tests/cases/slice_workload",
      "tests/cases/slice_switch",
      "tests/cases/slice_reset",
      "tests/cases/slice_config",
      "tests/cases/slice_full",
      "tests/cases/slice_idle"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=reset",
      "+test=config",
      "+test=full",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/dbf_slice.tcl", "sdc": ["constraints/dbf_slice.func.sdc"]},
  "goal": {"figure": "bench_element_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
