# the slice's ports face top registers: inputs arrive by 35% of the cycle,
# outputs are required by 45%, leaving the rest to the clamp and spine wire
[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/modes/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/modes/sf_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/modes/sf_slice_bist.sdc"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["req_data[0]", "req_data[1]", "req_data[2]"]
reason = "a[8:6] only chose the slice in the top; within a slice a line is named by its set and tag"
