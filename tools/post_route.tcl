# laypnr: timing repair on extracted wires after detailed routing, ahead of fill

# Port budgets are taken afresh from the routed tree, as sign-off does
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

repair_routed_timing -setup_margin 10 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
