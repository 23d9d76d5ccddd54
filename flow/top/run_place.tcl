set_thread_count $::env(THREADS)
source flow/common/load.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/place.tcl

set start [clock seconds]
global_placement -timing_driven -virtual_cts -density $place_density

# chains follow the first placement, then the placer takes up the new nets
source flow/common/scan_stitch.tcl

# The top's chains end on registers without a reset, so each scan output passes an AND2 with
# test_mode in place of its buffer, and reads low in the functional modes.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[[$block findBTerm test_mode] getNet] getName]
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set buffer [$block findInst scan_out_buffer_$chain]
    set chain_end [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] x y
    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect [$block findNet $test_mode_net]
    [$gate findITerm Y] connect $out_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}
global_placement -incremental -timing_driven -virtual_cts -density $place_density
puts "global placement: [expr {[clock seconds] - $start}] s"
write_db $::env(RESULTS)/3_1_global_place.odb

set start [clock seconds]
estimate_parasitics -placement
repair_design
repair_timing -setup
puts "repair: [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_placement
improve_placement
check_placement -verbose
puts "detailed placement: [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
source flow/common/report.tcl
report_checks -path_delay max -group_path_count 200 -unique_paths_to_endpoint -format end \
  -digits 1 > $reports/place_setup_paths_by_end.rpt

# test_mode is static in every mode, but the flow leaves it free, so its paths are also
# reported apart from all others.
set other_starts [concat [all_registers -clock_pins] \
  [lmap port [all_inputs] {expr {[get_name $port] eq "test_mode" ? [continue] : $port}}]]
report_checks -path_delay max -from $other_starts -group_path_count 10 -digits 1 \
  > $reports/place_setup_without_test_mode.rpt
report_checks -path_delay max -from [get_ports test_mode] -group_path_count 10 -format end -digits 1 \
  > $reports/place_setup_test_mode.rpt

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v

# congestion from a trial global route, kept out of the database
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
puts "trial global route: [expr {[clock seconds] - $start}] s"

# early static drop on VDD, fed at the spine's bumps, with the libraries' default activity
set bumps [open $::env(RESULTS)/bumps.tsv]
set sources [open $::env(RESULTS)/vdd_sources.vsrc w]
gets $bumps
while {[gets $bumps line] >= 0} {
  lassign [split $line \t] net x y
  if {$net eq "VDD"} {
    puts $sources "$x, $y, 16, 0.63"
  }
}
close $bumps
close $sources
report_power > $reports/place_power.rpt
analyze_power_grid -net VDD -vsrc $::env(RESULTS)/vdd_sources.vsrc
