# one corner a session, as sign-off times them
source flow/common/load.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

set reports $::env(RESULTS)/reports
set corner $::env(CORNER)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_${corner}_hold.rpt

set summary [open $reports/final_${corner}_summary.rpt w]
puts $summary [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
report_clock_skew -digits 1 >> $reports/final_${corner}_summary.rpt
report_clock_skew -digits 1 -hold >> $reports/final_${corner}_summary.rpt
report_clock_latency -digits 1 >> $reports/final_${corner}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_${corner}_summary.rpt
