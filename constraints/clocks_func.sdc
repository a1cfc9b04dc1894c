# Clocks in mission mode (ps)

# Core clock, 1.08 GHz
create_clock -name clk -period 926 [get_ports clk]

# The chip feeds axil_clk from its own divide-by-two of clk, rising with every
# other clk edge. Defining it as a divided clock of clk keeps every path
# between the two domains a timed, synchronous path.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

# Margins
set setup_margin 30
set hold_margin 8
set_clock_uncertainty -setup $setup_margin [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold $hold_margin [get_clocks {clk axil_clk}]

# Pin skew. The chip may deliver axil_clk up to 15 ps before or after clk
# (integration notes, section Clocks), so paths between the two clocks get
# 15 ps more uncertainty, for setup and for hold, in both directions. That
# times each crossing at the end of the range that is worse for it.
set pin_skew 15
foreach {launch capture} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {$setup_margin + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {$hold_margin + $pin_skew}]
}

# Clock-path transition limit
set_max_transition -clock_path 60 [get_clocks {clk axil_clk}]
