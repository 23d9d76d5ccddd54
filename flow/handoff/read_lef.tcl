# a router session with the kit's technology and cell LEFs and the shipped abstract, nothing else
source flow/handoff/dump_master.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)

set library [lindex [[ord::get_db] getLibs] end]
set masters [$library getMasters]
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL" || [llength $masters] != 1} {
  error "$::env(VIEW_LEF) holds [llength $masters] macros, not $::env(DESIGN) alone"
}
dump_master $master $::env(OUT)

set signal 0
set supply 0
set layers {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supply
  } else {
    incr signal
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "lef: %s: %d macros (%s), class %s, %.3f x %.3f um, %d pins (%d signal, %d supply), pin shapes %s, %d obstructions" \
  [file tail $::env(VIEW_LEF)] [llength $masters] [join [lmap item $masters {$item getName}]] [$master getType] \
  [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
  [expr {$signal + $supply}] $signal $supply [join [lmap {layer count} $layers {format "%s %d" $layer $count}] ", "] \
  [llength [$master getObstructions]]]
