include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice_layout.toml"]

# power and IR drop in the eviction storm
[power]
workload = "test=storm"
