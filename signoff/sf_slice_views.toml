# release 1.0: the RTL and the views that its flow builds
design = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/synth/synth.v"
def = "build/sf_slice/final/sf_slice.def"
gds = "build/sf_slice/final/sf_slice.gds"
