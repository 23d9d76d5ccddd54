set_thread_count $::env(THREADS)
source $::env(LOAD_TCL)
read_db $::env(RESULTS)/1_edit.odb
set block [ord::get_db_block]

set new {}
set start [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  } else {
    lappend new $inst
  }
}
set new [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the centre of the placed pins on its nets. Cells that reach only
# other new cells wait for those to be given a start, and any left over start at the core's centre.
set waiting $new
set seeded {}
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set points {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lappend points [centre [$neighbour getBBox]]
        }
      }
      foreach port [$net getBTerms] {
        lappend points [centre [$port getBBox]]
      }
    }
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    lappend seeded [list $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  if {[llength $still] == [llength $waiting]} {
    foreach inst $still {
      lappend seeded [list $inst {*}[centre [$block getCoreArea]]]
    }
    set still {}
  }
  foreach entry $seeded {
    lassign $entry inst x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}

# density cap
# Seeds from the centres of connected pins crowd the new logic into the few bins around it, and
# the router then fails there. A new cell whose bin would pass the cap goes to the nearest bin
# with room.
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set density_cap 0.65
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin_size))}]
set rows [expr {int(ceil(double([$core dy]) / $bin_size))}]
proc bin_of {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::bin_size)))}]
  set row [expr {min($::rows - 1, max(0, int(($y - [$::core yMin]) / $::bin_size)))}]
  list $column $row
}
set bin_area [expr {double($bin_size) * $bin_size}]
array set fill {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set fill($column,$row) 0.0
  }
}
# cells and macros of the release, each counted in the bins that it covers
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [bin_of [$box xMin] [$box yMin]] first_column first_row
  lassign [bin_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] last_column last_row
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set left [expr {max([$box xMin], [$core xMin] + $column * $bin_size)}]
      set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_size)}]
      set bottom [expr {max([$box yMin], [$core yMin] + $row * $bin_size)}]
      set top [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin_size)}]
      if {$right > $left && $top > $bottom} {
        set fill($column,$row) [expr {$fill($column,$row) + double($right - $left) * ($top - $bottom)}]
      }
    }
  }
}
set spread 0
foreach inst $new {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  lassign [bin_of $x $y] seed_column seed_row
  set chosen ""
  for {set ring 0} {$ring < max($columns, $rows) && $chosen eq ""} {incr ring} {
    set best_distance -1
    for {set column [expr {$seed_column - $ring}]} {$column <= $seed_column + $ring} {incr column} {
      for {set row [expr {$seed_row - $ring}]} {$row <= $seed_row + $ring} {incr row} {
        if {max(abs($column - $seed_column), abs($row - $seed_row)) != $ring || ![info exists fill($column,$row)]} {
          continue
        }
        if {$fill($column,$row) + $area > $density_cap * $bin_area} {
          continue
        }
        set distance [expr {abs($column - $seed_column) + abs($row - $seed_row)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set chosen [list $column $row]
          set best_distance $distance
        }
      }
    }
  }
  if {$chosen eq ""} {
    error "place: no bin with room for [$inst getName]"
  }
  lassign $chosen column row
  set fill($column,$row) [expr {$fill($column,$row) + $area}]
  if {$chosen ne [list $seed_column $seed_row]} {
    set x [expr {min(max($x, [$core xMin] + $column * $bin_size), [$core xMin] + ($column + 1) * $bin_size - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $row * $bin_size), [$core yMin] + ($row + 1) * $bin_size - [$master getHeight])}]
    $inst setLocation $x $y
    incr spread
  }
}
puts "place: $spread new cells moved to bins below [expr {int($density_cap * 100)}]% of cells"

# only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "place: $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "place: $moved cells of the release moved"
}

set largest 0.0
set total 0.0
set units [$block getDbUnitsPerMicron]
foreach entry $seeded {
  lassign $entry inst x y
  lassign [centre [$inst getBBox]] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($units)}]
  set largest [expr {max($largest, $distance)}]
  set total [expr {$total + $distance}]
}
puts [format "place: %d new cells legalized, displacement %.2f um at most, %.2f um on average" \
  [llength $new] $largest [expr {[llength $new] ? $total / [llength $new] : 0.0}]]

write_db $::env(RESULTS)/2_place.odb
