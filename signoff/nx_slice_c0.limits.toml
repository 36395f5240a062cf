kind = "block"
kit = "asap7"
cells = 46000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.6

[[goal]]
figure = "bench_sustained_permille"
min = 625

# slice outline fixed at RTL freeze: 46% utilization, twice as tall as wide (90.99 x 181.98 um)
[[goal]]
figure = "die_area_um2"
min = 16558.0
max = 16559.0

# revision c0, an all-layer stepping with revision b1's function: power on the sustained workload at most
# three quarters of revision b0's 69.15 mW a slice (sign-off run r17)
[[goal]]
figure = "power_mw"
max = 51.8

# revision c0 delivers as revision b0 does on the sustained workload (776 per mille, run r17), so that no
# power is saved by delivering less
[[goal]]
figure = "bench_sustained_permille"
min = 776
