source flow/top/backend_load.tcl
read_db $::env(RESULTS)/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/place.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

if {[check_antennas -report_file $reports/antenna_global_route.rpt] > 0} {
  repair_antennas -ratio_margin 10
}

# M8 and M9 carry only the grid
detailed_route -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# fill without decap, which could break spacing to the finished wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(RESULTS)/5_2_route.odb
