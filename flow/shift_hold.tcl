# Hold repair in scan shift, after the functional repair of the tree step

# Some paths are timed in shift alone: test_mode routes the reset pins
# around their synchronizers, and both clocks run undivided. This pass loads
# the shift constraints in place of the mission ones. It found the reset pin
# of u_rst_axil 26 ps short of hold (run 003).
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "shift hold: before repair"
report_worst_slack -min
report_tns -min

repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement

puts "shift hold: after repair"
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
