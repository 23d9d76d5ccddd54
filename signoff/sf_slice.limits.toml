kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at 53% utilization (cells, taps and SRAMs) of the frozen RTL, about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 20300
