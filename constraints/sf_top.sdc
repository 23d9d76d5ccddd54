source /opt/signoff/sdc.tcl

# clocks
if {![info exists core_period]} {
  set core_period 1111
}
if {![info exists pm_period]} {
  set pm_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pm -period $pm_period [get_ports clk_pm]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival clk_core]
set pm_outside [at_mean_arrival clk_pm]

# M2S requests
set request_inputs [get_ports {m2s_req*_valid m2s_req*_data*}]
set_input_delay {*}$core_outside -max 445 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 555 [get_ports m2s_req*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports m2s_req*_ready]

# results to the memory controller
set result_outputs [get_ports {mc_res*_valid mc_res*_data*}]
set_output_delay {*}$core_outside -max 555 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 555 [get_ports mc_res*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mc_res*_ready]

# S2M BISnp
set bisnp_outputs [get_ports {s2m_bisnp_valid s2m_bisnp_data*}]
set_output_delay {*}$core_outside -max 500 $bisnp_outputs
set_output_delay {*}$core_outside -min 0 $bisnp_outputs
set_input_delay {*}$core_outside -max 500 [get_ports s2m_bisnp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports s2m_bisnp_ready]

# M2S BIRsp
set birsp_inputs [get_ports {m2s_birsp_valid m2s_birsp_data*}]
set_input_delay {*}$core_outside -max 500 $birsp_inputs
set_input_delay {*}$core_outside -min 0 $birsp_inputs
set_output_delay {*}$core_outside -max 500 [get_ports m2s_birsp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports m2s_birsp_ready]

# power-manager handshake
set_input_delay {*}$pm_outside -max 5000 [get_ports pm_slice_on_req]
set_input_delay {*}$pm_outside -min 0 [get_ports pm_slice_on_req]
set_output_delay {*}$pm_outside -max 5000 [get_ports pm_slice_on_ack]
set_output_delay {*}$pm_outside -min 0 [get_ports pm_slice_on_ack]

# test ports
# Scan data is timed at the shift clock, which is clk_core at 10 ns, so the budget is a share
# of the period. A fifth of it outside leaves the slices' scan outputs room to cross the spine
# when the flow times them at full speed. test_mode and scan_en take the same budget, which
# only the flow uses, because every sign-off mode holds them.
set test_budget [expr {int(ceil(0.2 * $core_period))}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# The top's chain 35 holds the clk_pm registers and shifts on clk_pm, so its ports are timed there.
set pm_test_budget [expr {int(ceil(0.2 * $pm_period))}]
set_input_delay {*}$pm_outside -max $pm_test_budget [get_ports {scan_in[35]}]
set_input_delay {*}$pm_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$pm_outside -max $pm_test_budget [get_ports {scan_out[35]}]
set_output_delay {*}$pm_outside -min 0 [get_ports {scan_out[35]}]

# static test controls
# test_mode and scan_en are held by case analysis in every sign-off mode. The flow's own runs
# leave them free, so that registers behind clock gates stay timed (design review, R15), and cut
# only the paths that start at these two pins, which no sign-off mode times.
if {![info exists signoff_mode]} {
  set_false_path -from [get_ports {test_mode scan_en}]
}

# asynchronous resets
# Both resets are asserted asynchronously and released through reset synchronizers (or, in
# test mode, their bypass), so they get a bound of one core cycle and no hold or removal check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_core_n rst_pm_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pm_n}]

# clk_core and clk_pm crossings
# Only the power-manager handshake crosses, as levels through two-flop synchronizers. One core
# cycle bounds the delay that each crossing adds, and hold between the asynchronous clocks has
# no meaning.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks clk_pm]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_pm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pm]
set_false_path -hold -from [get_clocks clk_pm] -to [get_clocks clk_core]
