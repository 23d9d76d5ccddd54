set reports $::env(RESULTS)/reports
file mkdir $reports
set stage $::env(STAGE)

report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -corner ss -group_path_count 200 -format end > $reports/${stage}_setup_ends.rpt
report_checks -path_delay min -corner ff -group_path_count 200 -format end > $reports/${stage}_hold_ends.rpt

set summary [open $reports/${stage}_summary.rpt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach check {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
  }
  puts $summary [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner {*}$figures]
}
close $summary

report_clock_skew -digits 1 >> $reports/${stage}_summary.rpt
report_clock_skew -digits 1 -hold >> $reports/${stage}_summary.rpt
report_design_area >> $reports/${stage}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/${stage}_summary.rpt
report_clock_latency -digits 1 >> $reports/${stage}_summary.rpt
