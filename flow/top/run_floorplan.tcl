set_thread_count $::env(THREADS)
source flow/common/load.tcl
read_verilog $::env(RESULTS)/synth/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source flow/top/floorplan.tcl

# taps and end caps
# The rows stop short of the slices, so a small halo is enough.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 0.5

source flow/top/power.tcl

source flow/common/scan_swap.tcl

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
