# DEF and placed timing of one stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_STAGE).odb $::env(EXPORT_STAGE).sdc

set folder $::env(EXPORT_DIR)
file mkdir $folder
write_def $folder/$::env(DESIGN_NICKNAME).def
write_verilog $folder/$::env(DESIGN_NICKNAME).v

foreach report [glob -nocomplain $::env(REPORTS_DIR)/scan_chains.rpt] {
  file copy -force $report $folder
}

if {[string match 3_* $::env(EXPORT_STAGE)]} {
  # Both supplies in one piece, every cell legal
  check_power_grid -net VDD
  check_power_grid -net VSS
  check_placement -verbose
}

# Placed stages are timed on estimated wires, with clocks propagated after
# the tree, and routed stages on extracted wires
switch -glob $::env(EXPORT_STAGE) {
  2_* {
  }
  3_* {
    estimate_parasitics -placement
  }
  4_* {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/$::env(DESIGN_NICKNAME).spef
    read_spef $folder/$::env(DESIGN_NICKNAME).spef

    # The written constraints keep the reference registers of the tree
    # step, so the port budgets are taken afresh from the routed tree
    set ::clock_tree_built 1
    source $::env(FUNC_SDC_FILE)
    set_propagated_clock [all_clocks]
  }
}

if {![string match 2_* $::env(EXPORT_STAGE)]} {
  set channel [open $folder/timing.rpt w]
  puts $channel "wns [sta::worst_slack_cmd max]"
  puts $channel "tns [sta::total_negative_slack_cmd max]"
  if {![string match 3_* $::env(EXPORT_STAGE)]} {
    puts $channel "hold [sta::worst_slack_cmd min]"
    puts $channel "hold_tns [sta::total_negative_slack_cmd min]"
  }
  close $channel
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $folder/paths.rpt
  report_checks -path_delay max -format end -group_path_count 200 > $folder/endpoints.rpt
  report_design_area
}

if {![string match {[23]_*} $::env(EXPORT_STAGE)]} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $folder/hold_paths.rpt
  report_clock_skew > $folder/skew.rpt
  report_clock_skew -hold >> $folder/skew.rpt
}
