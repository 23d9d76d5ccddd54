include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice_layout.toml", "signoff/sf_slice_eco_views.toml"]
name = "sf_slice_eco-march"

# power and IR drop with every SRAM busy each cycle: the first BIST march and the clear after it
[power]
workload = "test=bist"
from_ns = "march_from_ns"
to_ns = "march_to_ns"
