source /opt/signoff/sdc.tcl

# clock
# The port is clk, but the clock takes the top's name, so that the slice's timing views and
# limits speak of clk_core.
if {![info exists core_period]} {
  set core_period 1111
}
create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macro
# Its Liberty is typical only, so its delays carry 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# boundary budgets
# Every input leaves a top register, either in the request queue beside the slice or up to
# about 470 um along the spine (configuration, sequencer, BIRsp router, output skid buffers),
# which is some 310 ps with repeaters at SS. Inputs are therefore taken to arrive by 35% of the
# cycle. Outputs leave registers here and then cross the clamp, up to 400 um of spine and the
# merge or arbiter mux, some 350 ps with setup, so they are required by 45% of the cycle.
set core_outside [at_mean_arrival clk_core]
set input_budget [expr {int(ceil(0.35 * $core_period))}]
set output_budget [expr {int(ceil(0.45 * $core_period))}]
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max $input_budget $slice_inputs
set_input_delay {*}$core_outside -min 0 $slice_inputs
set_output_delay {*}$core_outside -max $output_budget [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
