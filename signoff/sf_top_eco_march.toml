include = ["signoff/sf_top.limits.toml", "signoff/sf_top_layout.toml", "signoff/sf_top_eco_views.toml"]
name = "sf_top_eco-march"

# power and IR drop in the first BIST march and the clear after it; scripts/march_config.py adds
# each slice's power over the same window from the ECO slice's march run
[power]
workload = "test=bist"
from_ns = "march_from_ns"
to_ns = "march_to_ns"
