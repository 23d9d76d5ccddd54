# release 1.1: the patched RTL and the views of the ECO on release 1.0's layout
design = "designs/sf_slice_eco.json"

[files]
synth = "build/eco/sf_slice/synth/synth.v"
def = "build/eco/sf_slice/final/sf_slice.def"
gds = "build/eco/sf_slice/final/sf_slice.gds"
