# release 1.0: the RTL and the views that its flow builds
design = "designs/sf_top.json"

[vars]
slice_views = "build/sf_slice/abstract_final"
top_slice_lef = "build/sf_slice/abstract_final/sf_slice.lef"
slice_gds = "build/sf_slice/final/sf_slice.gds"
# the slice's whole run, whose power each slice takes (the march run gives its own)
slice_report = "build/signoff/sf_slice/report.json"

[files]
synth = "build/sf_top/synth/synth.v"
def = "build/sf_top/final/sf_top.def"
gds = "build/sf_top/final/sf_top.gds"

# the slice abstract that the top was routed with, open over its pins
[[macro]]
name = "sf_slice"
lef = "$top_slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/sf_slice_ss.lib", typical = "$slice_views/sf_slice_tt.lib", fast = "$slice_views/sf_slice_ff.lib" }
report = "$slice_report"
