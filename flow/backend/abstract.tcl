# one corner a session, from an SDC without the driving cell, which the model
# would count into every arc
source flow/common/load.tcl
read_db $::env(RESULTS)/6_final.odb

set out $::env(RESULTS)/abstract_final
file mkdir $out
set sdc $out/$::env(DESIGN)_$::env(CORNER).sdc
set source [open $::env(SDC_FILE)]
set filtered [open $sdc w]
foreach line [split [string map {"\\\n" " "} [read $source]] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
  source flow/backend/open_pins.tcl
}
