kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func", "slices_off", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_pm"
modes = ["func", "slices_off", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "m2s_req*"
modes = ["func", "slices_off", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "mc_res*"
modes = ["func", "slices_off", "bist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "s2m_bisnp*"
modes = ["func", "slices_off", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m2s_birsp*"
modes = ["func", "slices_off", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pm_*"
modes = ["func", "slices_off", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_slice_evictions_per_kcycle"
min = 80

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 12

# eight slices at 53% utilization, channels of at most 12 um and the 50 um spine
[[goal]]
figure = "die_area_um2"
max = 210000
