# Clocks in scan shift (ps)

# Both pins carry the same 100 MHz scan clock in shift, undivided
create_clock -name clk -period 10000 [get_ports clk]

# The chip does not divide the scan clock, so axil_clk is a clock of its own
# with the period and edges of clk. A divided clock here would double its
# period and time the AXI4-Lite chains against edges that never come. Both
# clocks have one source, so they stay timed together.
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

# Margins
set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]
set_max_transition -clock_path 60 [get_clocks {clk axil_clk}]
