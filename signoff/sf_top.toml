include = ["signoff/sf_top.limits.toml", "signoff/sf_top_layout.toml", "signoff/sf_top_views.toml"]

# power and IR drop in the eviction storm
[power]
workload = "test=storm"
