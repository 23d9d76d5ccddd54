include = "signoff/sf_top.limits.toml"
design = "designs/sf_top.json"
patience = 4

[vars]
slice_views = "build/sf_slice/abstract_final"

# test ports are timed at a fifth of the period in the functional modes
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 0.445]
output_ns = [0, 0.5]

[files]
synth = "build/sf_top/synth/synth.v"
def = "build/sf_top/final/sf_top.def"
gds = "build/sf_top/final/sf_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sf_slice"
lef = "$slice_views/sf_slice.lef"
gds = "build/sf_slice/final/sf_slice.gds"
lib = { slow = "$slice_views/sf_slice_ss.lib", typical = "$slice_views/sf_slice_tt.lib", fast = "$slice_views/sf_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/modes/sf_top_func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/modes/sf_top_slices_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/modes/sf_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/modes/sf_top_bist.sdc"]

[power]
workload = "test=storm"
