# Timing on the global routes, to judge a layout before detailed routing
puts [format "global route: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
