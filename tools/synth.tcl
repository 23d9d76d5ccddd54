set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# standard cells first, so that their units hold
read_liberty {*}$::env(LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef {*}$::env(LEF_FILES)
set_dont_use $::env(DONT_USE)

# registers pair by name with the RTL and store its polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options [list -top $design]
if {[info exists ::env(BLACKBOXES)]} {
  foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
  }
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# constraints that source the sign-off helper need its folder
set sdc_options {}
if {[info exists ::env(SDC_READ_DIR)]} {
  set sdc_options [list -read_dir $::env(SDC_READ_DIR)]
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
