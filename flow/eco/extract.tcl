set_thread_count $::env(THREADS)
source $::env(LOAD_TCL)
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_2_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS)/5_2_route.spef
}
set ::env(STAGE) route
source flow/backend/report.tcl
