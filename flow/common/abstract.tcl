# one corner a session: with several loaded, every view would get the slow
# clock-to-output. The driving cell is left out, since the model would count
# it into every arc.
source flow/common/load.tcl
read_db $::env(RESULTS)/3_place.odb

set out $::env(RESULTS)/abstract
file mkdir $out
set source [open $::env(SDC_FILE)]
set filtered [open $out/$::env(DESIGN)_$::env(CORNER).sdc w]
foreach line [split [string map {"\\\n" " "} [read $source]] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered

read_sdc $out/$::env(DESIGN)_$::env(CORNER).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
