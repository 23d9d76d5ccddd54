design = "designs/sf_top.json"
patience = 4

[vars]
slice_views = "build/sf_slice/abstract_final"
top_slice_lef = "build/sf_slice/abstract_final/sf_slice.lef"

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

# the slice abstract that the top was routed with, open over its pins
[[macro]]
name = "sf_slice"
lef = "$top_slice_lef"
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
# Feed points on the M9 straps under each bump pad, three per strap, as flow/top/power.tcl
# places them (build/sf_top/power_sources.toml). They move only with the floorplan.
sources.VDD = [["M9", 56.205, 206.364], ["M9", 56.205, 212.364], ["M9", 56.205, 218.364], ["M9", 106.205, 206.364], ["M9", 106.205, 212.364], ["M9", 106.205, 218.364], ["M9", 156.205, 206.364], ["M9", 156.205, 212.364], ["M9", 156.205, 218.364], ["M9", 206.205, 206.364], ["M9", 206.205, 212.364], ["M9", 206.205, 218.364], ["M9", 256.205, 206.364], ["M9", 256.205, 212.364], ["M9", 256.205, 218.364], ["M9", 306.205, 206.364], ["M9", 306.205, 212.364], ["M9", 306.205, 218.364], ["M9", 356.205, 206.364], ["M9", 356.205, 212.364], ["M9", 356.205, 218.364], ["M9", 406.205, 206.364], ["M9", 406.205, 212.364], ["M9", 406.205, 218.364], ["M9", 456.205, 206.364], ["M9", 456.205, 212.364], ["M9", 456.205, 218.364]]
sources.VDD_SF = [["M9", 49.955, 6.364], ["M9", 49.955, 12.364], ["M9", 49.955, 18.364], ["M9", 149.955, 6.364], ["M9", 149.955, 12.364], ["M9", 149.955, 18.364], ["M9", 249.955, 6.364], ["M9", 249.955, 12.364], ["M9", 249.955, 18.364], ["M9", 349.955, 6.364], ["M9", 349.955, 12.364], ["M9", 349.955, 18.364], ["M9", 449.955, 6.364], ["M9", 449.955, 12.364], ["M9", 449.955, 18.364], ["M9", 99.955, 56.364], ["M9", 99.955, 62.364], ["M9", 99.955, 68.364], ["M9", 199.955, 56.364], ["M9", 199.955, 62.364], ["M9", 199.955, 68.364], ["M9", 299.955, 56.364], ["M9", 299.955, 62.364], ["M9", 299.955, 68.364], ["M9", 399.955, 56.364], ["M9", 399.955, 62.364], ["M9", 399.955, 68.364], ["M9", 49.955, 106.364], ["M9", 49.955, 112.364], ["M9", 49.955, 118.364], ["M9", 149.955, 106.364], ["M9", 149.955, 112.364], ["M9", 149.955, 118.364], ["M9", 249.955, 106.364], ["M9", 249.955, 112.364], ["M9", 249.955, 118.364], ["M9", 349.955, 106.364], ["M9", 349.955, 112.364], ["M9", 349.955, 118.364], ["M9", 449.955, 106.364], ["M9", 449.955, 112.364], ["M9", 449.955, 118.364], ["M9", 99.955, 156.364], ["M9", 99.955, 162.364], ["M9", 99.955, 168.364], ["M9", 199.955, 156.364], ["M9", 199.955, 162.364], ["M9", 199.955, 168.364], ["M9", 299.955, 156.364], ["M9", 299.955, 162.364], ["M9", 299.955, 168.364], ["M9", 399.955, 156.364], ["M9", 399.955, 162.364], ["M9", 399.955, 168.364], ["M9", 99.955, 256.364], ["M9", 99.955, 262.364], ["M9", 99.955, 268.364], ["M9", 199.955, 256.364], ["M9", 199.955, 262.364], ["M9", 199.955, 268.364], ["M9", 299.955, 256.364], ["M9", 299.955, 262.364], ["M9", 299.955, 268.364], ["M9", 399.955, 256.364], ["M9", 399.955, 262.364], ["M9", 399.955, 268.364], ["M9", 49.955, 306.364], ["M9", 49.955, 312.364], ["M9", 49.955, 318.364], ["M9", 149.955, 306.364], ["M9", 149.955, 312.364], ["M9", 149.955, 318.364], ["M9", 249.955, 306.364], ["M9", 249.955, 312.364], ["M9", 249.955, 318.364], ["M9", 349.955, 306.364], ["M9", 349.955, 312.364], ["M9", 349.955, 318.364], ["M9", 449.955, 306.364], ["M9", 449.955, 312.364], ["M9", 449.955, 318.364], ["M9", 99.955, 356.364], ["M9", 99.955, 362.364], ["M9", 99.955, 368.364], ["M9", 199.955, 356.364], ["M9", 199.955, 362.364], ["M9", 199.955, 368.364], ["M9", 299.955, 356.364], ["M9", 299.955, 362.364], ["M9", 299.955, 368.364], ["M9", 399.955, 356.364], ["M9", 399.955, 362.364], ["M9", 399.955, 368.364], ["M9", 49.955, 406.364], ["M9", 49.955, 412.364], ["M9", 49.955, 418.364], ["M9", 149.955, 406.364], ["M9", 149.955, 412.364], ["M9", 149.955, 418.364], ["M9", 249.955, 406.364], ["M9", 249.955, 412.364], ["M9", 249.955, 418.364], ["M9", 349.955, 406.364], ["M9", 349.955, 412.364], ["M9", 349.955, 418.364], ["M9", 449.955, 406.364], ["M9", 449.955, 412.364], ["M9", 449.955, 418.364]]
sources.VSS = [["M9", 109.330, 6.364], ["M9", 109.330, 12.364], ["M9", 109.330, 18.364], ["M9", 103.080, 6.364], ["M9", 103.080, 12.364], ["M9", 103.080, 18.364], ["M9", 96.830, 6.364], ["M9", 96.830, 12.364], ["M9", 96.830, 18.364], ["M9", 209.330, 6.364], ["M9", 209.330, 12.364], ["M9", 209.330, 18.364], ["M9", 203.080, 6.364], ["M9", 203.080, 12.364], ["M9", 203.080, 18.364], ["M9", 196.830, 6.364], ["M9", 196.830, 12.364], ["M9", 196.830, 18.364], ["M9", 309.330, 6.364], ["M9", 309.330, 12.364], ["M9", 309.330, 18.364], ["M9", 303.080, 6.364], ["M9", 303.080, 12.364], ["M9", 303.080, 18.364], ["M9", 296.830, 6.364], ["M9", 296.830, 12.364], ["M9", 296.830, 18.364], ["M9", 409.330, 6.364], ["M9", 409.330, 12.364], ["M9", 409.330, 18.364], ["M9", 403.080, 6.364], ["M9", 403.080, 12.364], ["M9", 403.080, 18.364], ["M9", 396.830, 6.364], ["M9", 396.830, 12.364], ["M9", 396.830, 18.364], ["M9", 59.330, 56.364], ["M9", 59.330, 62.364], ["M9", 59.330, 68.364], ["M9", 53.080, 56.364], ["M9", 53.080, 62.364], ["M9", 53.080, 68.364], ["M9", 46.830, 56.364], ["M9", 46.830, 62.364], ["M9", 46.830, 68.364], ["M9", 159.330, 56.364], ["M9", 159.330, 62.364], ["M9", 159.330, 68.364], ["M9", 153.080, 56.364], ["M9", 153.080, 62.364], ["M9", 153.080, 68.364], ["M9", 146.830, 56.364], ["M9", 146.830, 62.364], ["M9", 146.830, 68.364], ["M9", 259.330, 56.364], ["M9", 259.330, 62.364], ["M9", 259.330, 68.364], ["M9", 253.080, 56.364], ["M9", 253.080, 62.364], ["M9", 253.080, 68.364], ["M9", 246.830, 56.364], ["M9", 246.830, 62.364], ["M9", 246.830, 68.364], ["M9", 359.330, 56.364], ["M9", 359.330, 62.364], ["M9", 359.330, 68.364], ["M9", 353.080, 56.364], ["M9", 353.080, 62.364], ["M9", 353.080, 68.364], ["M9", 346.830, 56.364], ["M9", 346.830, 62.364], ["M9", 346.830, 68.364], ["M9", 459.330, 56.364], ["M9", 459.330, 62.364], ["M9", 459.330, 68.364], ["M9", 453.080, 56.364], ["M9", 453.080, 62.364], ["M9", 453.080, 68.364], ["M9", 446.830, 56.364], ["M9", 446.830, 62.364], ["M9", 446.830, 68.364], ["M9", 109.330, 106.364], ["M9", 109.330, 112.364], ["M9", 109.330, 118.364], ["M9", 103.080, 106.364], ["M9", 103.080, 112.364], ["M9", 103.080, 118.364], ["M9", 96.830, 106.364], ["M9", 96.830, 112.364], ["M9", 96.830, 118.364], ["M9", 209.330, 106.364], ["M9", 209.330, 112.364], ["M9", 209.330, 118.364], ["M9", 203.080, 106.364], ["M9", 203.080, 112.364], ["M9", 203.080, 118.364], ["M9", 196.830, 106.364], ["M9", 196.830, 112.364], ["M9", 196.830, 118.364], ["M9", 309.330, 106.364], ["M9", 309.330, 112.364], ["M9", 309.330, 118.364], ["M9", 303.080, 106.364], ["M9", 303.080, 112.364], ["M9", 303.080, 118.364], ["M9", 296.830, 106.364], ["M9", 296.830, 112.364], ["M9", 296.830, 118.364], ["M9", 409.330, 106.364], ["M9", 409.330, 112.364], ["M9", 409.330, 118.364], ["M9", 403.080, 106.364], ["M9", 403.080, 112.364], ["M9", 403.080, 118.364], ["M9", 396.830, 106.364], ["M9", 396.830, 112.364], ["M9", 396.830, 118.364], ["M9", 59.330, 156.364], ["M9", 59.330, 162.364], ["M9", 59.330, 168.364], ["M9", 53.080, 156.364], ["M9", 53.080, 162.364], ["M9", 53.080, 168.364], ["M9", 46.830, 156.364], ["M9", 46.830, 162.364], ["M9", 46.830, 168.364], ["M9", 159.330, 156.364], ["M9", 159.330, 162.364], ["M9", 159.330, 168.364], ["M9", 153.080, 156.364], ["M9", 153.080, 162.364], ["M9", 153.080, 168.364], ["M9", 146.830, 156.364], ["M9", 146.830, 162.364], ["M9", 146.830, 168.364], ["M9", 259.330, 156.364], ["M9", 259.330, 162.364], ["M9", 259.330, 168.364], ["M9", 253.080, 156.364], ["M9", 253.080, 162.364], ["M9", 253.080, 168.364], ["M9", 246.830, 156.364], ["M9", 246.830, 162.364], ["M9", 246.830, 168.364], ["M9", 359.330, 156.364], ["M9", 359.330, 162.364], ["M9", 359.330, 168.364], ["M9", 353.080, 156.364], ["M9", 353.080, 162.364], ["M9", 353.080, 168.364], ["M9", 346.830, 156.364], ["M9", 346.830, 162.364], ["M9", 346.830, 168.364], ["M9", 459.330, 156.364], ["M9", 459.330, 162.364], ["M9", 459.330, 168.364], ["M9", 453.080, 156.364], ["M9", 453.080, 162.364], ["M9", 453.080, 168.364], ["M9", 446.830, 156.364], ["M9", 446.830, 162.364], ["M9", 446.830, 168.364], ["M9", 59.330, 256.364], ["M9", 59.330, 262.364], ["M9", 59.330, 268.364], ["M9", 53.080, 256.364], ["M9", 53.080, 262.364], ["M9", 53.080, 268.364], ["M9", 46.830, 256.364], ["M9", 46.830, 262.364], ["M9", 46.830, 268.364], ["M9", 159.330, 256.364], ["M9", 159.330, 262.364], ["M9", 159.330, 268.364], ["M9", 153.080, 256.364], ["M9", 153.080, 262.364], ["M9", 153.080, 268.364], ["M9", 146.830, 256.364], ["M9", 146.830, 262.364], ["M9", 146.830, 268.364], ["M9", 259.330, 256.364], ["M9", 259.330, 262.364], ["M9", 259.330, 268.364], ["M9", 253.080, 256.364], ["M9", 253.080, 262.364], ["M9", 253.080, 268.364], ["M9", 246.830, 256.364], ["M9", 246.830, 262.364], ["M9", 246.830, 268.364], ["M9", 359.330, 256.364], ["M9", 359.330, 262.364], ["M9", 359.330, 268.364], ["M9", 353.080, 256.364], ["M9", 353.080, 262.364], ["M9", 353.080, 268.364], ["M9", 346.830, 256.364], ["M9", 346.830, 262.364], ["M9", 346.830, 268.364], ["M9", 459.330, 256.364], ["M9", 459.330, 262.364], ["M9", 459.330, 268.364], ["M9", 453.080, 256.364], ["M9", 453.080, 262.364], ["M9", 453.080, 268.364], ["M9", 446.830, 256.364], ["M9", 446.830, 262.364], ["M9", 446.830, 268.364], ["M9", 109.330, 306.364], ["M9", 109.330, 312.364], ["M9", 109.330, 318.364], ["M9", 103.080, 306.364], ["M9", 103.080, 312.364], ["M9", 103.080, 318.364], ["M9", 96.830, 306.364], ["M9", 96.830, 312.364], ["M9", 96.830, 318.364], ["M9", 209.330, 306.364], ["M9", 209.330, 312.364], ["M9", 209.330, 318.364], ["M9", 203.080, 306.364], ["M9", 203.080, 312.364], ["M9", 203.080, 318.364], ["M9", 196.830, 306.364], ["M9", 196.830, 312.364], ["M9", 196.830, 318.364], ["M9", 309.330, 306.364], ["M9", 309.330, 312.364], ["M9", 309.330, 318.364], ["M9", 303.080, 306.364], ["M9", 303.080, 312.364], ["M9", 303.080, 318.364], ["M9", 296.830, 306.364], ["M9", 296.830, 312.364], ["M9", 296.830, 318.364], ["M9", 409.330, 306.364], ["M9", 409.330, 312.364], ["M9", 409.330, 318.364], ["M9", 403.080, 306.364], ["M9", 403.080, 312.364], ["M9", 403.080, 318.364], ["M9", 396.830, 306.364], ["M9", 396.830, 312.364], ["M9", 396.830, 318.364], ["M9", 59.330, 356.364], ["M9", 59.330, 362.364], ["M9", 59.330, 368.364], ["M9", 53.080, 356.364], ["M9", 53.080, 362.364], ["M9", 53.080, 368.364], ["M9", 46.830, 356.364], ["M9", 46.830, 362.364], ["M9", 46.830, 368.364], ["M9", 159.330, 356.364], ["M9", 159.330, 362.364], ["M9", 159.330, 368.364], ["M9", 153.080, 356.364], ["M9", 153.080, 362.364], ["M9", 153.080, 368.364], ["M9", 146.830, 356.364], ["M9", 146.830, 362.364], ["M9", 146.830, 368.364], ["M9", 259.330, 356.364], ["M9", 259.330, 362.364], ["M9", 259.330, 368.364], ["M9", 253.080, 356.364], ["M9", 253.080, 362.364], ["M9", 253.080, 368.364], ["M9", 246.830, 356.364], ["M9", 246.830, 362.364], ["M9", 246.830, 368.364], ["M9", 359.330, 356.364], ["M9", 359.330, 362.364], ["M9", 359.330, 368.364], ["M9", 353.080, 356.364], ["M9", 353.080, 362.364], ["M9", 353.080, 368.364], ["M9", 346.830, 356.364], ["M9", 346.830, 362.364], ["M9", 346.830, 368.364], ["M9", 459.330, 356.364], ["M9", 459.330, 362.364], ["M9", 459.330, 368.364], ["M9", 453.080, 356.364], ["M9", 453.080, 362.364], ["M9", 453.080, 368.364], ["M9", 446.830, 356.364], ["M9", 446.830, 362.364], ["M9", 446.830, 368.364], ["M9", 109.330, 406.364], ["M9", 109.330, 412.364], ["M9", 109.330, 418.364], ["M9", 103.080, 406.364], ["M9", 103.080, 412.364], ["M9", 103.080, 418.364], ["M9", 96.830, 406.364], ["M9", 96.830, 412.364], ["M9", 96.830, 418.364], ["M9", 209.330, 406.364], ["M9", 209.330, 412.364], ["M9", 209.330, 418.364], ["M9", 203.080, 406.364], ["M9", 203.080, 412.364], ["M9", 203.080, 418.364], ["M9", 196.830, 406.364], ["M9", 196.830, 412.364], ["M9", 196.830, 418.364], ["M9", 309.330, 406.364], ["M9", 309.330, 412.364], ["M9", 309.330, 418.364], ["M9", 303.080, 406.364], ["M9", 303.080, 412.364], ["M9", 303.080, 418.364], ["M9", 296.830, 406.364], ["M9", 296.830, 412.364], ["M9", 296.830, 418.364], ["M9", 409.330, 406.364], ["M9", 409.330, 412.364], ["M9", 409.330, 418.364], ["M9", 403.080, 406.364], ["M9", 403.080, 412.364], ["M9", 403.080, 418.364], ["M9", 396.830, 406.364], ["M9", 396.830, 412.364], ["M9", 396.830, 418.364]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched after global placement, three clk_core chains and one clk_pm chain on scan_in[35:32]"

# Test mode bypasses the reset synchronizers, so in shift the resets reach the flops straight
# from the pins. The tester holds them for the whole shift.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pm_n"]
modes = ["shift"]
reason = "reset synchronizers bypassed in test mode; both resets are static during shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pm_n"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each clock domain"

# pm_slice_on_req is timed on clk_pm (the 5 ns handshake budget) and registered there. Its
# level crosses into clk_core from that register.
[[crossing]]
scheme = "synchroniser"
from = ["u_pm_if.request*", "u_pm_if.sampled*"]
reason = "pm_slice_on_req level and its first-sample flag, registered on clk_pm and held for many clk_core cycles, each through a two-flop synchronizer in the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.ack_level*"]
reason = "acknowledgement level into clk_pm through the two-flop synchronizer of the power-manager interface"

[[allow]]
what = "constant_output"
names = ["mc_res0_data[26]", "mc_res0_data[27]", "mc_res0_data[28]", "mc_res0_data[29]", "mc_res0_data[30]", "mc_res0_data[31]",
         "mc_res1_data[26]", "mc_res1_data[27]", "mc_res1_data[28]", "mc_res1_data[29]", "mc_res1_data[30]", "mc_res1_data[31]"]
reason = "result word bits 31:26 are zero by the interface"

[[allow]]
what = "constant_output"
names = ["s2m_bisnp_data[9]", "s2m_bisnp_data[10]", "s2m_bisnp_data[11]", "s2m_bisnp_data[53]", "s2m_bisnp_data[54]", "s2m_bisnp_data[55]",
         "s2m_bisnp_data[56]", "s2m_bisnp_data[57]", "s2m_bisnp_data[58]", "s2m_bisnp_data[59]", "s2m_bisnp_data[60]", "s2m_bisnp_data[61]",
         "s2m_bisnp_data[62]", "s2m_bisnp_data[63]", "s2m_bisnp_data[64]", "s2m_bisnp_data[65]", "s2m_bisnp_data[66]", "s2m_bisnp_data[67]",
         "s2m_bisnp_data[68]", "s2m_bisnp_data[69]", "s2m_bisnp_data[70]", "s2m_bisnp_data[71]", "s2m_bisnp_data[72]", "s2m_bisnp_data[73]",
         "s2m_bisnp_data[74]", "s2m_bisnp_data[75]", "s2m_bisnp_data[76]", "s2m_bisnp_data[77]", "s2m_bisnp_data[78]", "s2m_bisnp_data[79]"]
reason = "BISnp word: BITag[11:9] and a[51:43] are zero for every tracked line, the opcode is always BISnpInv, and bits 79:64 are zero"

[[allow]]
what = "unread_input"
names = ["m2s_req0_data[72]", "m2s_req0_data[73]", "m2s_req0_data[74]", "m2s_req0_data[75]", "m2s_req0_data[76]", "m2s_req0_data[77]",
         "m2s_req0_data[78]", "m2s_req0_data[79]", "m2s_req0_data[80]", "m2s_req0_data[81]", "m2s_req0_data[82]", "m2s_req0_data[83]",
         "m2s_req0_data[84]", "m2s_req0_data[85]", "m2s_req0_data[86]", "m2s_req0_data[87]", "m2s_req0_data[88]", "m2s_req0_data[89]",
         "m2s_req0_data[90]", "m2s_req0_data[91]", "m2s_req0_data[92]", "m2s_req0_data[93]", "m2s_req0_data[94]", "m2s_req0_data[95]",
         "m2s_req1_data[72]", "m2s_req1_data[73]", "m2s_req1_data[74]", "m2s_req1_data[75]", "m2s_req1_data[76]", "m2s_req1_data[77]",
         "m2s_req1_data[78]", "m2s_req1_data[79]", "m2s_req1_data[80]", "m2s_req1_data[81]", "m2s_req1_data[82]", "m2s_req1_data[83]",
         "m2s_req1_data[84]", "m2s_req1_data[85]", "m2s_req1_data[86]", "m2s_req1_data[87]", "m2s_req1_data[88]", "m2s_req1_data[89]",
         "m2s_req1_data[90]", "m2s_req1_data[91]", "m2s_req1_data[92]", "m2s_req1_data[93]", "m2s_req1_data[94]", "m2s_req1_data[95]"]
reason = "request word bits 95:72 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["m2s_birsp_data[16]", "m2s_birsp_data[17]", "m2s_birsp_data[18]", "m2s_birsp_data[19]", "m2s_birsp_data[20]", "m2s_birsp_data[21]",
         "m2s_birsp_data[22]", "m2s_birsp_data[23]", "m2s_birsp_data[24]", "m2s_birsp_data[25]", "m2s_birsp_data[26]", "m2s_birsp_data[27]",
         "m2s_birsp_data[28]", "m2s_birsp_data[29]", "m2s_birsp_data[30]", "m2s_birsp_data[31]", "m2s_birsp_data[32]", "m2s_birsp_data[33]",
         "m2s_birsp_data[34]", "m2s_birsp_data[35]", "m2s_birsp_data[36]", "m2s_birsp_data[37]", "m2s_birsp_data[38]", "m2s_birsp_data[39]",
         "m2s_birsp_data[40]", "m2s_birsp_data[41]", "m2s_birsp_data[42]", "m2s_birsp_data[43]", "m2s_birsp_data[44]", "m2s_birsp_data[45]",
         "m2s_birsp_data[46]", "m2s_birsp_data[47]"]
reason = "every BIRsp opcode releases its entry, and bits 47:18 are ignored"
