source flow/common/load.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl

global_placement -timing_driven -density $place_density

# chains follow the first placement, then the placer takes up the new nets
source flow/common/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

write_db $::env(RESULTS)/3_1_global_place.odb
write_def $::env(RESULTS)/3_1_global_place.def
write_verilog $::env(RESULTS)/3_1_global_place.v
