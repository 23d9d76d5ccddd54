include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice_layout.toml", "signoff/sf_slice_eco_views.toml"]

# power and IR drop in the eviction storm
[power]
workload = "test=storm"

# The ECO starts from release 1.0's routed slice. It removes the logic it replaces and adds
# 82 registers, so the netlist, the logic, the clock tree's sinks, the placement of the removed
# cells and the base layers under the new cells change; the ECO's change check allows a release
# cell to move or change size only in the post-route repair, which lists it.
[frozen]
start = "build/sf_slice/final/sf_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the routed slice: its boundary stays, so the top's wiring to it stands"

# the longest a BISnp stays after its last earlier result has been accepted
[[goal]]
figure = "bench_bisnp_wait_cycles"
max = 6
