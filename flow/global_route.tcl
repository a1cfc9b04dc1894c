# After global routing: a second repair of the test nets, then timing on
# the global routes, to judge a layout before detailed routing

# Mission mode holds test_mode and scan_en constant, and repair leaves
# constant nets as they are, so their trees were last repaired on the
# placement's wire estimates, before the clock tree moved the clock gates.
# On the routed second outline the test_mode net to four line-buffer clock
# gates then read 0.356 ns at SS against 0.32 ns (run 011). They are
# repaired here again on the global routes, with both pins switching, and
# held constant again for what follows.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing

puts [format "global route: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
