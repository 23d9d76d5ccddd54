set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# slices by query, lower row first
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected eight slice partitions, found [llength $slices]"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_depth [expr {[$slice_master getHeight] / double($dbu)}]

# outline
# Slice origins stay on a 0.432 um grid, a common multiple of the site width and the M5 pitch,
# so every abstract pin lands on a top-level track in both rows.
set row_height 0.27
set column_grid 0.432
set channel_limit 12.0
set edge_x [expr {17 * $column_grid}]
set edge_y [expr {17 * $row_height}]
set spine_depth 50.0
set slice_pitch [expr {floor(($slice_width + $channel_limit) / $column_grid) * $column_grid}]
set die_width [snap [expr {2 * $edge_x + 3 * $slice_pitch + $slice_width}] 0.054]
set lower_y $edge_y
set spine_low [expr {$lower_y + $slice_depth}]
set upper_y [snap [expr {$spine_low + $spine_depth}] $row_height]

# The slices' M3 pins are only 37 nm deep, and the router reaches them from an M4 track that
# crosses them. The upper row is raised to the next place where a track lies as far inside its
# pins as in the mirrored lower row.
set m4_offset 0.012
set m4_pitch 0.048
set lower_track [expr {$m4_offset + floor(($spine_low - $m4_offset) / $m4_pitch) * $m4_pitch}]
set pin_inset [expr {$spine_low - $lower_track}]
set upper_y [expr {$m4_offset - $pin_inset + ceil(($upper_y + $pin_inset - $m4_offset) / $m4_pitch - 1e-6) * $m4_pitch}]
set upper_y [expr {round($upper_y * 1000) / 1000.0}]
set die_height [snap [expr {$upper_y + $slice_depth + $edge_y}] $row_height]
set core_margin 1.08

# power intent
# The reader applies the intent as the rows are made. Its messages from both steps are kept for
# the check that follows.
tee -variable intent_messages [list read_upf -file $::env(UPF_FILE)]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
tee -append -variable intent_messages \
  [list initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area]
source flow/top/power_intent.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# supply regions
# VDD covers the spine, and VDD_SF each row of slices. The regions are drawn here, because the
# reader gives a domain one rectangle at most, the slice domain spans both rows, and the top
# domain gets no region.
set core_right [expr {$die_width - $core_margin}]
create_voltage_domain SF_LOWER -area [list $core_margin $core_margin $core_right $spine_low]
create_voltage_domain SPINE -area [list $core_margin $spine_low $core_right $upper_y]
create_voltage_domain SF_UPPER -area [list $core_margin $upper_y $core_right [expr {$die_height - $core_margin}]]

# slices face the spine
# The lower row is mirrored about x, so that its pin edge faces up.
foreach name $slices index {0 1 2 3 0 1 2 3} row {0 0 0 0 1 1 1 1} {
  set x [expr {$edge_x + $index * $slice_pitch}]
  if {$row == 0} {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# standard cells live in the spine only
set row_gap 0.54
set spine_bottom [expr {int(round(($spine_low + $row_gap) * $dbu))}]
set spine_top [expr {int(round(($upper_y - $row_gap) * $dbu))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}

# clamps, clock gates and request queues sit in a fence at their slice's pin edge
set edge_depth 8.1
foreach name $slices index {0 1 2 3 0 1 2 3} row {0 0 0 0 1 1 1 1} {
  regexp {([0-9]+)$} $name -> number
  # names keep the RTL hierarchy, with brackets escaped or not
  set pattern "^(u_clamp$number|u_clock_gate$number|u_dist\\.g_queue\\\\?\\\[$number\\\\?\\\])\\."
  set x_low [expr {int(round(($edge_x + $index * $slice_pitch) * $dbu))}]
  set x_high [expr {$x_low + int(round($slice_width * $dbu))}]
  if {$row == 0} {
    set y_low $spine_bottom
    set y_high [expr {$spine_bottom + int(round($edge_depth * $dbu))}]
  } else {
    set y_low [expr {$spine_top - int(round($edge_depth * $dbu))}]
    set y_high $spine_top
  }
  set region [odb::dbRegion_create $block edge_$name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region edge_$name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no clamp, clock gate or queue cells found for $name"
  }

  # The gate that drives a slice input alone, such as the result ready mux, joins the fence
  # too, so that a late input is decided at the pin edge. Registers stay free.
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [$driver getGroup] eq "NULL" && ![[$driver getMaster] isSequential]} {
        $group addInst $driver
        incr members
      }
    }
  }
  puts "edge_$name: $members cells"
}

# ports at the spine ends
# Results leave at the east end beside the merge, and every other signal port sits at the west
# end. The pin placer also takes the supply ports that the power intent has made, so they are
# sent to the bottom edge, away from the spine ends, and the grid gives them their M9 pins.
set east_ports [get_ports mc_res*]
set west_ports {}
set supply_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    lappend supply_ports $port
  } elseif {![string match mc_res* $name]} {
    lappend west_ports $port
  }
}
set spine_span "[expr {$spine_low + 1}]-[expr {$upper_y - 1}]"
set_io_pin_constraint -pin_names $west_ports -region left:$spine_span
set_io_pin_constraint -pin_names $east_ports -region right:$spine_span
set_io_pin_constraint -pin_names $supply_ports -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5}

puts [format "die %.3f x %.3f um, slices %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $slice_width $slice_depth [expr {$slice_pitch - $slice_width}] [expr {$upper_y - $spine_low}]]
