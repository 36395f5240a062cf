include = "signoff/nx_exchange.limits.toml"
design = "design.json"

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
