include = "signoff/nx_exchange_c0.limits.toml"
design = "designs/nx_exchange_c0.json"

# aclk is clk divided by two outside, with rising edges aligned at the ports
related_clocks = [["aclk", "clk"]]

[vars]
rev = "c0"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# every register address outside the slice window, read after reset and again after a write of ones to each
[[extra_bench]]
top = "nx_register_map_tb"
files = ["build/c0/src/tb/nx_reference_pkg.sv", "build/c0/src/tb/nx_axil_driver.sv", "tb/nx_register_map_tb.sv"]
plusargs = ["+pattern=FFFFFFFF"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, and scan_en only opens the clock gates and selects the scan inputs"

# every module but the register file is simulated as written; the slice's own units that c0 changes are
# drawn by signoff/nx_slice_c0_units.toml, and the top's wiring is drawn too, since the command cannot keep the top
[[mutants.keep]]
module = "nx_slice"
reason = "the mutants of revision c0 are drawn on the units that c0 changes, and the slice's are drawn at the slice"

[[mutants.keep]]
module = "nx_allocator"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_axil_slave"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_barrier"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_crossbar"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_producer_port"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_reset_control"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"
