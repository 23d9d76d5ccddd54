set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(RESULTS)/reports

# supplies
# The power intent has joined the slices' VDD to VDD_SF and every other cell's to VDD. Its own
# rules are bound to the slice domain's region, which goes before placement, so plain rules to
# the same effect replace them for the taps, the end caps and the cells that later steps add.
clear_global_connect
add_global_connection -net VDD -inst_pattern {^(?!u_slice).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SF -inst_pattern {^u_slice[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SF
set_voltage_domain -name SPINE -region SPINE -power VDD -ground VSS
set_voltage_domain -name SF_LOWER -region SF_LOWER -power VDD_SF -ground VSS
set_voltage_domain -name SF_UPPER -region SF_UPPER -power VDD_SF -ground VSS

# spine grid on VDD
define_pdn_grid -name spine -voltage_domains SPINE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid spine -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid spine -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# Vias above M6 take an explicit cut pitch, because the default arrays break the cut spacing.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# M9 over the whole die
# Every net runs the full height on M9 and joins only the M8 of its own regions, so the
# spine's VDD and the two slice rows' VDD_SF and VSS each form one connected grid.
# The set repeats every 12.5 um, a quarter of the bump pitch, so that each bump sees the
# same straps and at least one of every net under its pad.
define_pdn_grid -name bump_layer -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid bump_layer -layer M9 -width 1.6 -pitch 12.5 -spacing 1.525 -offset 2.0 -nets {VSS VDD VSS VDD_SF}
add_pdn_connect -grid bump_layer -layers {M8 M9} -cut_pitch 0.114

# slice grids on VDD_SF
foreach domain {SF_LOWER SF_UPPER} {
  set grid [string tolower $domain]
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -pitch 10.8 -offset 2.0 -nets {VDD_SF VSS}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# the slices' M7 straps join the M8 straps above them
foreach domain {SF_LOWER SF_UPPER} orient {MX R0} {
  set grid [string tolower $domain]_pins
  define_pdn_grid -macro -name $grid -cells {sf_slice} -orient $orient -voltage_domains $domain -halo 0
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}

pdngen -failed_via_report $::env(RESULTS)/reports/grid_failed_vias.rpt

foreach net {VDD VDD_SF VSS} {
  check_power_grid -net $net -floorplanning
}

# bumps
# Bumps sit on a 50 um grid centred on the spine. The spine row is all VDD, and the rows over
# the slices hold VDD_SF and VSS in a checkerboard. Each bump feeds the M9 straps of its net
# under its 16 um pad, at three points along each strap, for the drop analysis.
set bump_pitch 50.0
set pad_half 8.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set spine [lindex [[$block findRegion SPINE] getBoundaries] 0]
set spine_low [expr {[$spine yMin] / double($dbu)}]
set spine_high [expr {[$spine yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {($spine_low + $spine_high) / 2}]
set columns [expr {int(floor(($centre_x - $pad_half) / $bump_pitch))}]
set rows [expr {int(floor(min($centre_y, $die_height - $centre_y - $pad_half) / $bump_pitch))}]

set bumps {}
for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
  for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
    set x [expr {$centre_x + $column * $bump_pitch}]
    set y [expr {$centre_y + $row * $bump_pitch}]
    if {$row == 0} {
      set net VDD
    } else {
      set net [expr {($row + $column) % 2 == 0 ? "VDD_SF" : "VSS"}]
    }
    lappend bumps [list $net $x $y]
  }
}

set feeds [dict create VDD {} VDD_SF {} VSS {}]
foreach bump $bumps {
  lassign $bump net x y
  set found 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set strap_x [expr {[$box xMin] / double($dbu) + ([$box xMax] - [$box xMin]) / (2.0 * $dbu)}]
      if {abs($strap_x - $x) > $pad_half} continue
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y * $dbu < [$box yMin] || $point_y * $dbu > [$box yMax]} continue
        dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr found
      }
    }
  }
  if {!$found} {
    error "bump $net at $x $y has no M9 strap of its net under it"
  }
}

set stream [open $::env(RESULTS)/bumps.tsv w]
puts $stream "net\tx_um\ty_um"
foreach bump $bumps {
  puts $stream [format "%s\t%.3f\t%.3f" {*}$bump]
}
close $stream
set stream [open $::env(RESULTS)/power_sources.toml w]
puts $stream {[power]}
dict for {net points} $feeds {
  puts $stream "sources.$net = \[[join $points {, }]\]"
}
close $stream
puts "bumps: [llength $bumps], feed points: [join [lmap {net points} $feeds {format "%s %d" $net [llength $points]}] {, }]"

# The supply regions have served the grid. The placer closes every region to cells outside it,
# so they are removed before the spine is filled, with the reader's group of the slice domain.
foreach group [$block getGroups] {
  if {[$group getType] in {VOLTAGE_DOMAIN POWER_DOMAIN}} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}
