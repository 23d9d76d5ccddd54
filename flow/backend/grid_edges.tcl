# the grid is built over the pins and ends past the die: its M7 straps are cut
# back to the die edge, and where a rail via stack or a strap end crowds a signal
# pin, the stack is removed and the strap starts above the pin. The rails keep
# their other stacks.
set block [ord::get_db_block]
set die [$block getDieArea]
set clearance [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

proc overlaps {box area} {
  lassign $area layer x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set pin_areas {}
foreach port [$block getBTerms] {
  if {[[$port getNet] isSpecial]} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_areas [list [$box getTechLayer] [expr {[$box xMin] - $clearance}] \
        [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
        [expr {[$box yMax] + $clearance}]]
    }
  }
}

set clipped 0
set removed 0
set trimmed 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      set type [$box getWireShapeType]
      set layer [$box getTechLayer]

      # straps past the die
      if {![$box isVia] && [$layer getName] eq "M7" &&
          ([$box yMin] < [$die yMin] || [$box yMax] > [$die yMax])} {
        set shape [list $layer [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
          [$box xMax] [expr {min([$box yMax], [$die yMax])}] $type]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire {*}$shape
        incr clipped
        continue
      }
      if {$type eq "FOLLOWPIN"} {
        continue
      }

      foreach area $pin_areas {
        if {![overlaps $box $area]} {
          continue
        }
        if {[$box isVia] || $type eq "DRCFILL"} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
        # a vertical strap on the pin's layer starts above the pin
        if {$layer eq [lindex $area 0] && [$box dy] > [$box dx]} {
          set shape [list $layer [$box xMin] [lindex $area 4] [$box xMax] [$box yMax] $type]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $wire {*}$shape
          incr trimmed
          break
        }
      }
    }
  }
}
puts "grid edges: $clipped straps cut back at the die, $removed via shapes removed and $trimmed straps shortened at pins"
