include = ["signoff/nx_slice.limits.toml", "signoff/nx_slice_feeds.toml"]
design = "designs/nx_slice_b0.json"

[vars]
rev = "b0"
a0 = "build/nx_slice"
b0 = "build/b0/nx_slice"

[files]
synth = "build/b0/nx_slice/synth/nx_slice.v"
def = "$b0/final.def"
gds = "$b0/final.gds"

# the ECO works on the routed a0 slice: its pins, outline and clock tree stay, and the loss history's new
# flops and the spare flops join existing leaves of the tree
[frozen]
start = "$a0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_bank_arbiter.lost_once*", "u_bank_arbiter.lost_twice*", "spare_*"]
reason = "the loss history of ECO 1 adds ten flops, and the spare cells six spare flops, each on an existing ungated clock leaf near its place"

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
reason = "scan flops are swapped in and stitched by location after the floorplan"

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

# disturbance of the ECO on the routed a0 slice; the cells taken out and the cells sized are recorded
[[goal]]
figure = "eco_disturbance"
value = "cells_added + cells_moved"
max = 400

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "slice_aspect_error_um"
value = "die_height_um - 2 * die_width_um"
min = -0.108
max = 0.108
