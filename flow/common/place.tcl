source flow/common/load.tcl
read_db $::env(RESULTS)/3_1_global_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source flow/common/report.tcl

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
