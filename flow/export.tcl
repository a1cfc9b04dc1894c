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

  estimate_parasitics -placement
  set channel [open $folder/timing.rpt w]
  puts $channel "wns [sta::worst_slack_cmd max]"
  puts $channel "tns [sta::total_negative_slack_cmd max]"
  close $channel
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $folder/paths.rpt
  report_checks -path_delay max -format end -group_path_count 200 > $folder/endpoints.rpt
  report_design_area
}
