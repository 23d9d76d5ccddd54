read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and pins, without the rows and the grid that would hide them
# A routed layout shows its signal wires, without the M1 and M2 rails and the M7 straps.
set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
if {[info exists ::env(SHOW_WIRES)] && $::env(SHOW_WIRES)} {
  set hidden {M1 M2 M7 V1 V6}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.12
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
