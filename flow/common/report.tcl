set reports $::env(RESULTS)/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_wns -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/place_summary.rpt

# instances by threshold flavour, without taps, fill and decap
set block [ord::get_db_block]
array set flavour {R 0 L 0 SL 0}
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
    incr flavour($tag)
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]
set summary [open $reports/place_summary.rpt a]
puts $summary [format "instances %d (RVT %d, LVT %d, SLVT %d: %.1f%%)" $cells \
  $flavour(R) $flavour(L) $flavour(SL) [expr {100.0 * $flavour(SL) / max($cells, 1)}]]
puts $summary [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
