source flow/backend/load.tcl
read_db $::env(PLACED_DB)
source flow/backend/grid_edges.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl

# every port meets a buffer, which placement left out
buffer_ports -inputs -outputs
detailed_placement

# the tree is routed on M5 and M6, far less resistive than the platform's clock estimate
set_wire_rc -clock -layer M5

# each sram clock pin hangs on its own clock gate, whose clock pin is a sink of the
# register tree, so no separate macro tree is balanced against the registers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)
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
