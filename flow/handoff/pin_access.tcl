# The shipped abstract alone in a die with a margin all round, each signal pin tied to a port on
# the die's edge, and routed as the level above would route to it.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "$::env(VIEW_LEF) has no macro $::env(DESIGN)"
}

# wrapper with a port for each signal pin, buses whole
set ports {}
set signals 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set name [$term getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set direction [string tolower [$term getIoType]]
  if {![dict exists $ports $name] || $index > [lindex [dict get $ports $name] 1]} {
    dict set ports $name [list $direction $index]
  }
}
set wrapper $::env(OUT_DIR)/access.v
set out [open $wrapper w]
puts $out "module access ([join [dict keys $ports] {, }]);"
dict for {name entry} $ports {
  lassign $entry direction index
  puts $out "  $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}]$name;"
}
puts $out "  $::env(DESIGN) u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design access

# The die leaves 13.824 um on each side, a whole number of every routing pitch, so the pins
# stay on the tracks.
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set margin 13.824
set grid 0.576
set width [expr {[$master getWidth] / double($microns)}]
set height [expr {[$master getHeight] / double($microns)}]
set die_x [expr {ceil(($width + 2 * $margin) / $grid) * $grid}]
set die_y [expr {ceil(($height + 2 * $margin) / $grid) * $grid}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
  -core_area [list 10.8 10.8 [expr {$die_x - 10.8}] [expr {$die_y - 10.8}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrient $::env(ORIENT)
$inst setLocation [expr {round($margin * $microns)}] [expr {round($margin * $microns)}]
$inst setPlacementStatus FIRM
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5}

set_routing_layers -signal M2-M7
pin_access
global_route
set report $::env(OUT_DIR)/access_drc.rpt
detailed_route -top_routing_layer M7 -output_drc $report -verbose 0

# pins on a net, nets without wires, and the router's markers
set connected 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    incr connected
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
set text [open $report]
foreach line [split [read $text] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  } elseif {![regexp {^\s*$|^\s+(srcs|bbox|comment|type)\b} $line]} {
    error "$report: unparsed line: $line"
  }
}
close $text

set nets [llength [$block getNets]]
puts [format "access: %s %s: %d signal pins, %d on nets, %d nets, %d without wires, %d routing violations, die %.3f x %.3f um" \
  $::env(DESIGN) $::env(ORIENT) $signals $connected $nets $unrouted $violations $die_x $die_y]
if {$connected != $signals || $nets != $signals || $unrouted > 0 || $violations > 0} {
  error "$::env(VIEW_LEF): not every signal pin was reached cleanly"
}
