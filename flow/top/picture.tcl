read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, slices and pins
# The power mesh on M8 and M9 covers the whole die, so it is always hidden. A routed layout
# shows its signal wires on the layers below.
set hidden {M8 M9 V7 V8}
if {![info exists ::env(SHOW_WIRES)] || !$::env(SHOW_WIRES)} {
  lappend hidden M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.5
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
if {[info exists ::env(SHOW_WIRES)] && $::env(SHOW_WIRES)} {
  exit
}

# the spine alone, at a finer scale
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low 1e9
set high 0
foreach row [$block getRows] {
  set low [expr {min($low, [[$row getBBox] yMin])}]
  set high [expr {max($high, [[$row getBBox] yMax])}]
}
set die [$block getDieArea]
set spine [list 0 [expr {$low / double($dbu) - 2}] [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu) + 2}]]
save_image -resolution 0.25 -area $spine {*}$options [file rootname $::env(IMAGE)]_spine.png
