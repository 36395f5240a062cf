kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "prod_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "step_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "trace_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_sustained_permille"
min = 625

[[goal]]
figure = "bench_record_latency_cycles"
max = 16

[[goal]]
figure = "bench_barrier_latency_cycles"
max = 22

# strip outline fixed at RTL freeze: eight frozen slices, channels of at most 12 um and the spine
[[goal]]
figure = "die_area_um2"
max = 160330.0

# revision c0, an all-layer stepping with revision b1's function: power on the sustained workload, slices
# included, at most eight slices at their goal of 51.8 mW plus the top's own 12.5 mW of revision b0
# (565.7 mW in all, sign-off run r17)
[[goal]]
figure = "power_mw"
max = 427.0

# revision c0 delivers as revision b0 does on the sustained workload (776 per mille, run r17), so that no
# power is saved by delivering less
[[goal]]
figure = "bench_sustained_permille"
min = 776
