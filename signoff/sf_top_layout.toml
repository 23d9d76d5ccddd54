patience = 4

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
sources.VDD = [["M9", 56.205, 203.676], ["M9", 56.205, 209.676], ["M9", 56.205, 215.676], ["M9", 43.705, 203.676], ["M9", 43.705, 209.676], ["M9", 43.705, 215.676], ["M9", 106.205, 203.676], ["M9", 106.205, 209.676], ["M9", 106.205, 215.676], ["M9", 93.705, 203.676], ["M9", 93.705, 209.676], ["M9", 93.705, 215.676], ["M9", 156.205, 203.676], ["M9", 156.205, 209.676], ["M9", 156.205, 215.676], ["M9", 143.705, 203.676], ["M9", 143.705, 209.676], ["M9", 143.705, 215.676], ["M9", 206.205, 203.676], ["M9", 206.205, 209.676], ["M9", 206.205, 215.676], ["M9", 193.705, 203.676], ["M9", 193.705, 209.676], ["M9", 193.705, 215.676], ["M9", 256.205, 203.676], ["M9", 256.205, 209.676], ["M9", 256.205, 215.676], ["M9", 243.705, 203.676], ["M9", 243.705, 209.676], ["M9", 243.705, 215.676], ["M9", 306.205, 203.676], ["M9", 306.205, 209.676], ["M9", 306.205, 215.676], ["M9", 293.705, 203.676], ["M9", 293.705, 209.676], ["M9", 293.705, 215.676], ["M9", 356.205, 203.676], ["M9", 356.205, 209.676], ["M9", 356.205, 215.676], ["M9", 343.705, 203.676], ["M9", 343.705, 209.676], ["M9", 343.705, 215.676], ["M9", 406.205, 203.676], ["M9", 406.205, 209.676], ["M9", 406.205, 215.676], ["M9", 393.705, 203.676], ["M9", 393.705, 209.676], ["M9", 393.705, 215.676], ["M9", 456.205, 203.676], ["M9", 456.205, 209.676], ["M9", 456.205, 215.676], ["M9", 443.705, 203.676], ["M9", 443.705, 209.676], ["M9", 443.705, 215.676]]
sources.VDD_SF = [["M9", 49.955, 3.676], ["M9", 49.955, 9.676], ["M9", 49.955, 15.676], ["M9", 149.955, 3.676], ["M9", 149.955, 9.676], ["M9", 149.955, 15.676], ["M9", 249.955, 3.676], ["M9", 249.955, 9.676], ["M9", 249.955, 15.676], ["M9", 349.955, 3.676], ["M9", 349.955, 9.676], ["M9", 349.955, 15.676], ["M9", 449.955, 3.676], ["M9", 449.955, 9.676], ["M9", 449.955, 15.676], ["M9", 99.955, 53.676], ["M9", 99.955, 59.676], ["M9", 99.955, 65.676], ["M9", 199.955, 53.676], ["M9", 199.955, 59.676], ["M9", 199.955, 65.676], ["M9", 299.955, 53.676], ["M9", 299.955, 59.676], ["M9", 299.955, 65.676], ["M9", 399.955, 53.676], ["M9", 399.955, 59.676], ["M9", 399.955, 65.676], ["M9", 49.955, 103.676], ["M9", 49.955, 109.676], ["M9", 49.955, 115.676], ["M9", 149.955, 103.676], ["M9", 149.955, 109.676], ["M9", 149.955, 115.676], ["M9", 249.955, 103.676], ["M9", 249.955, 109.676], ["M9", 249.955, 115.676], ["M9", 349.955, 103.676], ["M9", 349.955, 109.676], ["M9", 349.955, 115.676], ["M9", 449.955, 103.676], ["M9", 449.955, 109.676], ["M9", 449.955, 115.676], ["M9", 99.955, 153.676], ["M9", 99.955, 159.676], ["M9", 99.955, 165.676], ["M9", 199.955, 153.676], ["M9", 199.955, 159.676], ["M9", 199.955, 165.676], ["M9", 299.955, 153.676], ["M9", 299.955, 159.676], ["M9", 299.955, 165.676], ["M9", 399.955, 153.676], ["M9", 399.955, 159.676], ["M9", 399.955, 165.676], ["M9", 99.955, 253.676], ["M9", 99.955, 259.676], ["M9", 99.955, 265.676], ["M9", 199.955, 253.676], ["M9", 199.955, 259.676], ["M9", 199.955, 265.676], ["M9", 299.955, 253.676], ["M9", 299.955, 259.676], ["M9", 299.955, 265.676], ["M9", 399.955, 253.676], ["M9", 399.955, 259.676], ["M9", 399.955, 265.676], ["M9", 49.955, 303.676], ["M9", 49.955, 309.676], ["M9", 49.955, 315.676], ["M9", 149.955, 303.676], ["M9", 149.955, 309.676], ["M9", 149.955, 315.676], ["M9", 249.955, 303.676], ["M9", 249.955, 309.676], ["M9", 249.955, 315.676], ["M9", 349.955, 303.676], ["M9", 349.955, 309.676], ["M9", 349.955, 315.676], ["M9", 449.955, 303.676], ["M9", 449.955, 309.676], ["M9", 449.955, 315.676], ["M9", 99.955, 353.676], ["M9", 99.955, 359.676], ["M9", 99.955, 365.676], ["M9", 199.955, 353.676], ["M9", 199.955, 359.676], ["M9", 199.955, 365.676], ["M9", 299.955, 353.676], ["M9", 299.955, 359.676], ["M9", 299.955, 365.676], ["M9", 399.955, 353.676], ["M9", 399.955, 359.676], ["M9", 399.955, 365.676], ["M9", 49.955, 403.676], ["M9", 49.955, 409.676], ["M9", 49.955, 415.676], ["M9", 149.955, 403.676], ["M9", 149.955, 409.676], ["M9", 149.955, 415.676], ["M9", 249.955, 403.676], ["M9", 249.955, 409.676], ["M9", 249.955, 415.676], ["M9", 349.955, 403.676], ["M9", 349.955, 409.676], ["M9", 349.955, 415.676], ["M9", 449.955, 403.676], ["M9", 449.955, 409.676], ["M9", 449.955, 415.676]]
sources.VSS = [["M9", 103.080, 3.676], ["M9", 103.080, 9.676], ["M9", 103.080, 15.676], ["M9", 96.830, 3.676], ["M9", 96.830, 9.676], ["M9", 96.830, 15.676], ["M9", 203.080, 3.676], ["M9", 203.080, 9.676], ["M9", 203.080, 15.676], ["M9", 196.830, 3.676], ["M9", 196.830, 9.676], ["M9", 196.830, 15.676], ["M9", 303.080, 3.676], ["M9", 303.080, 9.676], ["M9", 303.080, 15.676], ["M9", 296.830, 3.676], ["M9", 296.830, 9.676], ["M9", 296.830, 15.676], ["M9", 403.080, 3.676], ["M9", 403.080, 9.676], ["M9", 403.080, 15.676], ["M9", 396.830, 3.676], ["M9", 396.830, 9.676], ["M9", 396.830, 15.676], ["M9", 53.080, 53.676], ["M9", 53.080, 59.676], ["M9", 53.080, 65.676], ["M9", 46.830, 53.676], ["M9", 46.830, 59.676], ["M9", 46.830, 65.676], ["M9", 153.080, 53.676], ["M9", 153.080, 59.676], ["M9", 153.080, 65.676], ["M9", 146.830, 53.676], ["M9", 146.830, 59.676], ["M9", 146.830, 65.676], ["M9", 253.080, 53.676], ["M9", 253.080, 59.676], ["M9", 253.080, 65.676], ["M9", 246.830, 53.676], ["M9", 246.830, 59.676], ["M9", 246.830, 65.676], ["M9", 353.080, 53.676], ["M9", 353.080, 59.676], ["M9", 353.080, 65.676], ["M9", 346.830, 53.676], ["M9", 346.830, 59.676], ["M9", 346.830, 65.676], ["M9", 453.080, 53.676], ["M9", 453.080, 59.676], ["M9", 453.080, 65.676], ["M9", 446.830, 53.676], ["M9", 446.830, 59.676], ["M9", 446.830, 65.676], ["M9", 103.080, 103.676], ["M9", 103.080, 109.676], ["M9", 103.080, 115.676], ["M9", 96.830, 103.676], ["M9", 96.830, 109.676], ["M9", 96.830, 115.676], ["M9", 203.080, 103.676], ["M9", 203.080, 109.676], ["M9", 203.080, 115.676], ["M9", 196.830, 103.676], ["M9", 196.830, 109.676], ["M9", 196.830, 115.676], ["M9", 303.080, 103.676], ["M9", 303.080, 109.676], ["M9", 303.080, 115.676], ["M9", 296.830, 103.676], ["M9", 296.830, 109.676], ["M9", 296.830, 115.676], ["M9", 403.080, 103.676], ["M9", 403.080, 109.676], ["M9", 403.080, 115.676], ["M9", 396.830, 103.676], ["M9", 396.830, 109.676], ["M9", 396.830, 115.676], ["M9", 53.080, 153.676], ["M9", 53.080, 159.676], ["M9", 53.080, 165.676], ["M9", 46.830, 153.676], ["M9", 46.830, 159.676], ["M9", 46.830, 165.676], ["M9", 153.080, 153.676], ["M9", 153.080, 159.676], ["M9", 153.080, 165.676], ["M9", 146.830, 153.676], ["M9", 146.830, 159.676], ["M9", 146.830, 165.676], ["M9", 253.080, 153.676], ["M9", 253.080, 159.676], ["M9", 253.080, 165.676], ["M9", 246.830, 153.676], ["M9", 246.830, 159.676], ["M9", 246.830, 165.676], ["M9", 353.080, 153.676], ["M9", 353.080, 159.676], ["M9", 353.080, 165.676], ["M9", 346.830, 153.676], ["M9", 346.830, 159.676], ["M9", 346.830, 165.676], ["M9", 453.080, 153.676], ["M9", 453.080, 159.676], ["M9", 453.080, 165.676], ["M9", 446.830, 153.676], ["M9", 446.830, 159.676], ["M9", 446.830, 165.676], ["M9", 53.080, 253.676], ["M9", 53.080, 259.676], ["M9", 53.080, 265.676], ["M9", 46.830, 253.676], ["M9", 46.830, 259.676], ["M9", 46.830, 265.676], ["M9", 153.080, 253.676], ["M9", 153.080, 259.676], ["M9", 153.080, 265.676], ["M9", 146.830, 253.676], ["M9", 146.830, 259.676], ["M9", 146.830, 265.676], ["M9", 253.080, 253.676], ["M9", 253.080, 259.676], ["M9", 253.080, 265.676], ["M9", 246.830, 253.676], ["M9", 246.830, 259.676], ["M9", 246.830, 265.676], ["M9", 353.080, 253.676], ["M9", 353.080, 259.676], ["M9", 353.080, 265.676], ["M9", 346.830, 253.676], ["M9", 346.830, 259.676], ["M9", 346.830, 265.676], ["M9", 453.080, 253.676], ["M9", 453.080, 259.676], ["M9", 453.080, 265.676], ["M9", 446.830, 253.676], ["M9", 446.830, 259.676], ["M9", 446.830, 265.676], ["M9", 103.080, 303.676], ["M9", 103.080, 309.676], ["M9", 103.080, 315.676], ["M9", 96.830, 303.676], ["M9", 96.830, 309.676], ["M9", 96.830, 315.676], ["M9", 203.080, 303.676], ["M9", 203.080, 309.676], ["M9", 203.080, 315.676], ["M9", 196.830, 303.676], ["M9", 196.830, 309.676], ["M9", 196.830, 315.676], ["M9", 303.080, 303.676], ["M9", 303.080, 309.676], ["M9", 303.080, 315.676], ["M9", 296.830, 303.676], ["M9", 296.830, 309.676], ["M9", 296.830, 315.676], ["M9", 403.080, 303.676], ["M9", 403.080, 309.676], ["M9", 403.080, 315.676], ["M9", 396.830, 303.676], ["M9", 396.830, 309.676], ["M9", 396.830, 315.676], ["M9", 53.080, 353.676], ["M9", 53.080, 359.676], ["M9", 53.080, 365.676], ["M9", 46.830, 353.676], ["M9", 46.830, 359.676], ["M9", 46.830, 365.676], ["M9", 153.080, 353.676], ["M9", 153.080, 359.676], ["M9", 153.080, 365.676], ["M9", 146.830, 353.676], ["M9", 146.830, 359.676], ["M9", 146.830, 365.676], ["M9", 253.080, 353.676], ["M9", 253.080, 359.676], ["M9", 253.080, 365.676], ["M9", 246.830, 353.676], ["M9", 246.830, 359.676], ["M9", 246.830, 365.676], ["M9", 353.080, 353.676], ["M9", 353.080, 359.676], ["M9", 353.080, 365.676], ["M9", 346.830, 353.676], ["M9", 346.830, 359.676], ["M9", 346.830, 365.676], ["M9", 453.080, 353.676], ["M9", 453.080, 359.676], ["M9", 453.080, 365.676], ["M9", 446.830, 353.676], ["M9", 446.830, 359.676], ["M9", 446.830, 365.676], ["M9", 103.080, 403.676], ["M9", 103.080, 409.676], ["M9", 103.080, 415.676], ["M9", 96.830, 403.676], ["M9", 96.830, 409.676], ["M9", 96.830, 415.676], ["M9", 203.080, 403.676], ["M9", 203.080, 409.676], ["M9", 203.080, 415.676], ["M9", 196.830, 403.676], ["M9", 196.830, 409.676], ["M9", 196.830, 415.676], ["M9", 303.080, 403.676], ["M9", 303.080, 409.676], ["M9", 303.080, 415.676], ["M9", 296.830, 403.676], ["M9", 296.830, 409.676], ["M9", 296.830, 415.676], ["M9", 403.080, 403.676], ["M9", 403.080, 409.676], ["M9", 403.080, 415.676], ["M9", 396.830, 403.676], ["M9", 396.830, 409.676], ["M9", 396.830, 415.676]]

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
