# Global route of the placed design, to see where it is crowded
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set folder $::env(EXPORT_DIR)
file mkdir $folder
pin_access
global_route -allow_congestion -verbose -congestion_report_file $folder/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
