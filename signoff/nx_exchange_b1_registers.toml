include = "signoff/nx_exchange.limits.toml"
design = "designs/nx_exchange_b1.json"

# aclk is clk divided by two outside, with rising edges aligned at the ports
related_clocks = [["aclk", "clk"]]

[vars]
rev = "b1"
b0_slice = "build/b0/nx_slice"
slice_views = "$b0_slice/views"

[[macro]]
name = "nx_slice"
lef = "$slice_views/nx_slice.lef"
gds = "$b0_slice/final.gds"
lib = { slow = "$slice_views/nx_slice_slow.lib", typical = "$slice_views/nx_slice_typical.lib", fast = "$slice_views/nx_slice_fast.lib" }
report = "build/signoff/nx_slice_b0/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, and scan_en only opens the clock gates and selects the scan inputs"

# every module but the register file is simulated as written; only modules that the top instantiates can be
# named, and their own submodules are kept with them; the top itself cannot be kept, so its wiring is drawn too
[[mutants.keep]]
module = "nx_slice"
reason = "the mutants of revision b1 are drawn on the unit that b1 changes"

[[mutants.keep]]
module = "nx_allocator"
reason = "the mutants of revision b1 are drawn on the unit that b1 changes"

[[mutants.keep]]
module = "nx_axil_slave"
reason = "the mutants of revision b1 are drawn on the unit that b1 changes"

[[mutants.keep]]
module = "nx_barrier"
reason = "the mutants of revision b1 are drawn on the unit that b1 changes"

[[mutants.keep]]
module = "nx_crossbar"
reason = "the mutants of revision b1 are drawn on the unit that b1 changes"

[[mutants.keep]]
module = "nx_producer_port"
reason = "the mutants of revision b1 are drawn on the unit that b1 changes"

[[mutants.keep]]
module = "nx_reset_control"
reason = "the mutants of revision b1 are drawn on the unit that b1 changes"
