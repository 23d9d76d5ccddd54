source flow/top/backend_load.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/place.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
source flow/backend/report.tcl
write_db $::env(RESULTS)/5_1_global_route.odb
