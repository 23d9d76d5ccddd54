include = ["signoff/sf_top.limits.toml", "signoff/sf_top_layout.toml"]
name = "sf_top-march"

# power and IR drop in the first BIST march and the clear after it, with each slice at its own
# power over the same window: run with -D slice_report= the slice's march run
[power]
workload = "test=bist"
from_ns = "march_from_ns"
to_ns = "march_to_ns"
