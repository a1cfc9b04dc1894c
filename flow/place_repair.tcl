# Setup repair on the global placement, ahead of legalization
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The repair aims 60 ps (about 6% of the clock) above zero, because the
# clock tree and the routed wires still take slack after placement.
repair_timing_helper -setup -setup_margin 60
