include = ["signoff/sf_top.limits.toml", "signoff/sf_top_layout.toml", "signoff/sf_top_eco_views.toml"]

# power and IR drop in the eviction storm
[power]
workload = "test=storm"

# The ECO changes the BISnp arbiter's logic on release 1.0's routed top. Its cells are
# replaced, so the netlist, the logic and the placement of the removed cells change; the
# slices, the clock tree and every kept cell stay where they were.
[frozen]
start = "build/sf_top/final/sf_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO in the arbiter: the die, its pins and the slices' places stay for chip integration"

# the longest a BISnp stays after its last earlier result has been accepted
[[goal]]
figure = "bench_bisnp_wait_cycles"
max = 6
