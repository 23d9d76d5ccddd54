read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, slices and pins
# Every wire layer is hidden, because M8 and M9 cover the whole die.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$options $::env(IMAGE)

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
