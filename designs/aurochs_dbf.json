{
  "top": "aurochs_dbf",
  "files": [
    "rtl/pkg/dbf_pkg.sv",
    "rtl/common/*.sv",
    "rtl/mem/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv",
    "views/element_phy/element_phy_stub.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_aurochs_dbf",
    "files": [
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
      "+test=workload +case=full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28", "fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "dbf_slice", "element_phy"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/aurochs_dbf.func.sdc"]},
  "goal": {"figure": "bench_element_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
