source flow/top/backend_load.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/place.tcl

# every port meets a buffer, which placement left out
buffer_ports -inputs -outputs

# buffer_ports passes by the outputs that a clamp gate drives (scan_out[31:0]), since the gate is
# dont_touch. Each gets a buffer beside its gate, with the mark lifted for that one edit, so that
# repairs can drive the wire to the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    set gate [$pin getInst]
    if {[$pin isOutputSignal] && [$gate isDoNotTouch]} {
      lassign [$gate getLocation] x y
      $gate setDoNotTouch 0
      insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clamp_out_buffer -net_name clamp_out
      $gate setDoNotTouch 1
    }
  }
}
detailed_placement

# the tree is routed on M5 and M6, far less resistive than the platform's clock estimate
set_wire_rc -clock -layer M5

# The slice clock pins sit behind the clock gates in the spine. The tree balances them by the
# insertion delay in the slices' views, so the slice registers and the top's are clocked together.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)

# The tree builder can leave a clock of a few registers without a tree, which sign-off
# fails. clk_pm has nine sinks, so its port then gets one buffer.
set pm_driven 0
foreach pin [[$block findNet clk_pm] getITerms] {
  if {[[[$pin getInst] getMaster] isSequential]} {
    incr pm_driven
  }
}
if {$pm_driven > 0} {
  insert_buffer -net clk_pm -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clk_pm_root \
    -net_name clk_pm_tree
  puts "clk_pm: $pm_driven registers moved behind clk_pm_root"
}
set_propagated_clock [all_clocks]

# port budgets now follow the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/backend/report.tcl

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
