include = ["signoff/nx_slice_c0.limits.toml", "signoff/nx_slice_feeds.toml"]
design = "designs/nx_slice_c0.json"

[vars]
rev = "c0"

[files]
synth = "build/c0/nx_slice/synth/nx_slice.v"
def = "build/c0/nx_slice/final.def"
gds = "build/c0/nx_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nx_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nx_slice.sdc"]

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
reason = "scan flops are swapped in and stitched by location after the floorplan, and scan_en opens every clock gate, the inferred ones included, and selects the scan inputs"

# port budgets: the trace bus is the tightest, then the cluster ports, then the link and register bus
[[timing.port]]
name = "*"
input_ns = [0.020, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.612]

[[timing.port]]
name = "rec_*"
input_ns = [0.020, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "reg_*"
input_ns = [0.020, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "bar_done"
output_ns = [0.0, 0.612]

[[timing.port]]
name = "scan_*"
input_ns = [0.020, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "clu_*"
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]

# power on the sustained part of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# outline targets of the specification: utilization of the routed slice, and a height of twice the width
# within two sites, the closest that the site and row grid allow
[[goal]]
figure = "utilisation_pct"
max = 46.0

[[goal]]
figure = "slice_aspect_error_um"
value = "die_height_um - 2 * die_width_um"
min = -0.108
max = 0.108
