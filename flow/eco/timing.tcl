# Timing of one mode at the session's one corner, on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_TIMING_SPEF)

# Port budgets from the routed tree, as sign-off takes them
set ::clock_tree_built 1
source $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set stem $::env(ECO_TIMING_OUT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > ${stem}_hold.rpt
set channel [open $stem.tsv w]
puts $channel [join {mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps} \t]
puts $channel [join [list $mode $corner [format %.1f $setup] [format %.1f $setup_tns] [format %.1f $hold] [format %.1f $hold_tns]] \t]
close $channel
puts [format "eco timing %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $mode $corner $setup $setup_tns $hold $hold_tns]
