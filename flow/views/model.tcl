# Liberty timing model of the routed block, one mode at one corner

source [file dirname [info script]]/load.tcl
read_spef $::env(VIEWS_SPEF)

# The constraints are read as sign-off reads them, after the tree, but with
# ideal port drivers (see the port constraints)
set ::clock_tree_built 1
set ::ideal_port_drivers 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_OUT)
