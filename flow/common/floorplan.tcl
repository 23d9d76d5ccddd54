source flow/common/load.tcl
read_verilog $::env(RESULTS)/synth/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline, rows, macros, pins and keep-outs of the level
source flow/$::env(LEVEL)/floorplan.tcl

# taps and end caps as the kit places them
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source flow/$::env(LEVEL)/power.tcl

source flow/common/scan_swap.tcl

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
