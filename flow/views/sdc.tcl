# Constraints of one mode as the timer holds them, for the block on its own

source [file dirname [info script]]/load.tcl
read_spef $::env(VIEWS_SPEF)

# Read after the tree, so that the port budgets name their reference
# registers at this corner
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(VIEWS_OUT)
