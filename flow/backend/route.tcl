source flow/backend/load.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

# global route, which stops where a gcell edge runs out of tracks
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
set ::env(STAGE) global_route
source flow/backend/report.tcl
write_db $::env(RESULTS)/5_1_global_route.odb

# antennas
if {[check_antennas -report_file $reports/antenna_global_route.rpt] > 0} {
  repair_antennas -ratio_margin 10
}

# detailed route below the slice's own supply straps
detailed_route -top_routing_layer M6 -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# fill without decap, which could break spacing to the finished wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(RESULTS)/5_2_route.odb

# timing on extracted wires, after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_2_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS)/5_2_route.spef
}
set ::env(STAGE) route
source flow/backend/report.tcl
