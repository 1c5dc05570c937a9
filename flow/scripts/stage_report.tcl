# STAGE REPORT
# Worst slacks, the worst paths, clock skew and cell area of the database in memory, in a report of
# the stage's own name. Both corners are loaded in the flow, so each slack is the worse of the two.
proc stage_report {stage} {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
  report_clock_latency >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 3 >> $report
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_design_area >> $report
  puts [exec head -4 $report]
}
