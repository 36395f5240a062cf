{
  "top": "nx_slice",
  "files": ["rtl/nx_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "nx_tb", "files": ["rtl/top/*.sv", "tb/nx_reference_pkg.sv", "tb/nx_producer_driver.sv", "tb/nx_cluster_model.sv",
                                      "tb/nx_axil_driver.sv", "tb/nx_scoreboard.sv", "tb/nx_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "instance": "dut.u_slice0", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "mk/slice.mk", "sdc": ["constraints/nx_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
