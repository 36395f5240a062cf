include = "signoff/nx_exchange.limits.toml"
design = "design.json"

# aclk is clk divided by two outside, with rising edges aligned at the ports
related_clocks = [["aclk", "clk"]]

[vars]
rev = "a0"
slice_views = "build/nx_slice/views"

[files]
synth = "build/nx_exchange/nx_exchange.v"
def = "build/nx_exchange/final.def"
gds = "build/nx_exchange/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nx_exchange.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nx_exchange_shift.sdc"]

[[macro]]
name = "nx_slice"
lef = "$slice_views/nx_slice.lef"
gds = "build/nx_slice/final.gds"
lib = { slow = "$slice_views/nx_slice_slow.lib", typical = "$slice_views/nx_slice_typical.lib", fast = "$slice_views/nx_slice_fast.lib" }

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

# power on the sustained part of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first_stage"]
reason = "core reset, a port asynchronous to clk, asserted and released through a two-stage synchronizer on clk, which must run while rst_n is low"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset.u_axi_sync.first_stage"]
reason = "AXI4-Lite reset, a port asynchronous to aclk, asserted and released through a two-stage synchronizer on aclk, which must run while aresetn is low"

# AXI4-Lite corners that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each response is always low"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not decoded"
