include = "signoff/nx_exchange.limits.toml"
design = "designs/nx_exchange_b0.json"

# aclk is clk divided by two outside, with rising edges aligned at the ports
related_clocks = [["aclk", "clk"]]

[vars]
rev = "b0"
a0 = "build/nx_exchange"
b0 = "build/b0/nx_exchange"
b0_slice = "build/b0/nx_slice"
slice_views = "$b0_slice/views"

[files]
synth = "build/b0/nx_exchange/nx_exchange.v"
def = "$b0/final.def"
gds = "$b0/final.gds"

# the ECO works on the routed a0 top: its pins, outline and clock tree stay, and the skipped-step count's new
# flops and the spare flops join existing leaves of the tree
[frozen]
start = "$a0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_registers.skipped_count*", "spare_*"]
reason = "the skipped-step count of ECO 2 adds eight flops, and the spare cells eight spare flops, each on an existing ungated clock leaf near its place"

[[mode]]
name = "func"
sdc = ["constraints/nx_exchange.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nx_exchange_shift.sdc"]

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

# disturbance of the ECO on the routed a0 top; the cells taken out and the cells sized are recorded
[[goal]]
figure = "eco_disturbance"
value = "cells_added + cells_moved"
max = 200

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
