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
    "top": "tb_aurochs_dbf",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/top/*.sv",
      "tb/element_phy_pkg.sv",
      "tb/ahb_master.sv",
      "tb/carrier_feeder.sv",
      "tb/tb_aurochs_dbf.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=double",
      "+test=rst_clk",
      "+test=rst_hclk",
      "+test=underflow",
      "+test=malformed",
      "+test=carriers128",
      "+test=wide",
      "+test=last_edge",
      "+test=ahb",
      "+test=early +case=rst_clk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeram7_64x28", "element_phy"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/dbf_slice.tcl", "sdc": ["constraints/dbf_slice.func.sdc"]},
  "goal": {"figure": "bench_element_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
