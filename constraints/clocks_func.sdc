# Clocks in mission mode (ps)

# Core clock, 1.08 GHz
create_clock -name clk -period 926 [get_ports clk]

# The chip feeds axil_clk from its own divide-by-two of clk, rising with every
# other clk edge. Defining it as a divided clock of clk keeps every path
# between the two domains a timed, synchronous path.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

# Margins
set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Clock-path transition limit
set_max_transition -clock_path 60 [get_clocks {clk axil_clk}]
