# release 1.1: the patched RTL and the views of the ECO on release 1.0's layout, with the ECO's slice
design = "designs/sf_top_eco.json"

[vars]
slice_views = "build/eco/sf_slice/abstract_final"
top_slice_lef = "build/eco/sf_slice/abstract_final/sf_slice.lef"
slice_gds = "build/eco/sf_slice/final/sf_slice.gds"
# the ECO slice's whole run, whose power each slice takes (the march run gives its own)
slice_report = "build/signoff/sf_slice_eco/report.json"

[files]
synth = "build/eco/sf_top/synth/synth.v"
def = "build/eco/sf_top/final/sf_top.def"
gds = "build/eco/sf_top/final/sf_top.gds"

# the ECO slice's abstract, open over its pins, which stay where release 1.0 put them
[[macro]]
name = "sf_slice"
lef = "$top_slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/sf_slice_ss.lib", typical = "$slice_views/sf_slice_tt.lib", fast = "$slice_views/sf_slice_ff.lib" }
report = "$slice_report"
