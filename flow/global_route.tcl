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

# Insertion trim. The global routes give the tree's delay to within about
# 3 ps of the extracted wires, so the padding is finished here: whole
# buffers while the mean arrival is more than half a stage short, then the
# last buffer sized to the nearest fit. Sizes are tried on the present
# routes and the chosen ones routed in one incremental pass.
source [file join [file dirname [info script]] clock_padding.tcl]
set insertion_target $::env(CLOCK_INSERTION_PS)
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach clock {clk axil_clk} {
    if {$insertion_target - [clock_mean_arrival $clock] > 10.0} {
      lappend short $clock
    }
  }
  if {$short eq {}} {
    break
  }
  global_route -start_incremental
  foreach clock $short {
    clock_pad_add $clock
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set sizes [dict create]
foreach clock {clk axil_clk} {
  set last [lindex [clock_pad_chain $clock] end]
  if {![string match clock_pad_buffer_* [$last getName]]} {
    error "global route: $clock has no padding buffer to size"
  }
  set routed [$last getMaster]
  set best ""
  foreach name $::padding_trims {
    $last swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -global_routing
    set error [expr {abs([clock_mean_arrival $clock] - $insertion_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $name]
    }
  }
  $last swapMaster $routed
  dict set sizes $clock [list $last [lindex $best 1]]
}
global_route -start_incremental
dict for {clock size} $sizes {
  lassign $size last name
  $last swapMaster [[ord::get_db] findMaster $name]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach clock {clk axil_clk} {
  puts [format "global route: %s mean insertion %.1f ps over %d padding buffers, the last %s (target %s ps)" \
    $clock [clock_mean_arrival $clock] [expr {[llength [clock_pad_chain $clock]] - 1}] \
    [[[lindex [clock_pad_chain $clock] end] getMaster] getName] $insertion_target]
}

puts [format "global route: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
