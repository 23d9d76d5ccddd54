# outline of 2083 sites by 667 rows (112.482 x 180.09 um, 1.6:1), pins on the
# south edge. The 20,258 um2 hold the srams, taps and cells of the frozen RTL
# (about 10,760 um2 after routing, run r17) at 53%.
set site_width 0.054
set row_height 0.27
set width [expr {2083 * $site_width}]
set height [expr {667 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# esd clamp corner at the west end of the pin edge
set esd_size 12.0
set esd_end [expr {ceil($esd_size / $site_width) * $site_width}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] >= [dbu $esd_size]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - round($esd_end / $site_width)}]
  set y [lindex $origin 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [dbu $esd_end] $y $orient HORIZONTAL $sites [dbu $site_width]
}
odb::dbBlockage_create $block 0 0 [dbu $esd_size] [dbu $esd_size]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 [dbu $esd_size] [dbu $esd_size]
}

# srams: two banks of 2 x 2 in the far 86 um, each bank's columns facing
# the channel that holds its address and read-data registers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_tag.* [$inst getName]]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected 8 srams under u_tag, found [llength $srams]"
}

set sram_width 16.72
set sram_height 42.0
set edge_margin 1.08
set bank_gap 1.08
set channel [expr {($width - 2 * $edge_margin - $bank_gap - 4 * $sram_width) / 2}]
set upper_y [expr {$height - $edge_margin - $sram_height}]
# one row apart, so that a macro's pins keep their spacing to the obstruction below
set lower_y [expr {$upper_y - $sram_height - 0.27}]
for {set bank 0} {$bank < 2} {incr bank} {
  set left_x [expr {$edge_margin + $bank * (2 * $sram_width + $channel + $bank_gap)}]
  set right_x [expr {$left_x + $sram_width + $channel}]
  set base [expr {4 * $bank}]
  # the left column is mirrored so that its pins face the channel
  place_macro -macro_name [lindex $srams $base] -location [list $left_x $lower_y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {$base + 1}]] -location [list $left_x $upper_y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {$base + 2}]] -location [list $right_x $lower_y] -orientation R0
  place_macro -macro_name [lindex $srams [expr {$base + 3}]] -location [list $right_x $upper_y] -orientation R0
}
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# pins on the spine edge only, grouped by interface from west to east
set pin_groups {
  {clk rst_n test_mode scan_en scan_in* scan_out*}
  {req_*}
  {birsp_*}
  {alloc_enable ld_enable* quota* sweep_start clear_start bist_start occupancy_select*}
  {sweep_done clear_done bist_done bist_fail* idle occupancy_count* occupancy_nonzero}
  {bisnp_*}
  {res_*}
}
set pin_start [expr {$esd_size + 1.0}]
set pin_end [expr {$width - 1.0}]
set total 0
foreach group $pin_groups {
  incr total [llength [get_ports $group]]
}
set position $pin_start
foreach group $pin_groups {
  set ports [get_ports $group]
  set length [expr {($pin_end - $pin_start) * [llength $ports] / $total}]
  set_io_pin_constraint -pin_names $ports -region bottom:$position-[expr {$position + $length}]
  set position [expr {$position + $length}]
}
place_pins -hor_layers M4 -ver_layers {M3 M5} \
  -exclude left:* -exclude right:* -exclude top:* -exclude bottom:0-$pin_start
