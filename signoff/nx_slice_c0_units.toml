include = "signoff/nx_slice_c0.limits.toml"
design = "designs/nx_slice_c0.json"

[vars]
rev = "c0"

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

# the bucket sorter with its bank wrappers and their gates, the bank arbiter and the list reads with their
# banks and gates are drawn, with the slice's own wiring and the list gates' enables; every other unit
# is simulated as written
[[mutants.keep]]
module = "nx_record_input"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_dispatcher"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_fanout_lane"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_credit_counter"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_list_check"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_scatter"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_cluster_port"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_slice_registers"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_drain_monitor"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"

[[mutants.keep]]
module = "nx_trace_pipe"
reason = "the mutants of revision c0 are drawn on the units that c0 changes"
