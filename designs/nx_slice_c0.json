{
  "top": "nx_slice",
  "files": [
    "c0/rtl/nx_pkg.sv",
    "c0/rtl/common/*.sv",
    "c0/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nx_tb",
    "files": [
      "c0/rtl/top/*.sv",
      "build/c0/src/tb/nx_reference_pkg.sv",
      "build/c0/src/tb/nx_producer_driver.sv",
      "build/c0/src/tb/nx_cluster_model.sv",
      "build/c0/src/tb/nx_axil_driver.sv",
      "build/c0/src/tb/nx_scoreboard.sv",
      "build/c0/src/tb/nx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=core_reset +seed=1",
      "+test=axi_reset +seed=1",
      "+test=secded +seed=1",
      "+test=credits +seed=1",
      "+test=steps +seed=1",
      "+test=limit",
      "+test=errors +seed=1",
      "+test=stall +seed=1",
      "+test=priority +seed=1",
      "+test=spare +seed=1"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/slice.mk",
    "sdc": [
      "constraints/nx_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
