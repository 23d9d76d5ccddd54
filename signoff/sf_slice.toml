include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice_layout.toml", "signoff/sf_slice_views.toml"]

# power and IR drop in the eviction storm
[power]
workload = "test=storm"
