# The seven-tap derivative: the same RTL built with KERNEL_TAPS = 7, its own
# design description, cases and layout
include = ["signoff/pqi7.limits.toml", "signoff/pqi7.power.toml"]
design = "designs/pqi7.json"

# The budgets only bound the time a check may take. The nine-tap levels
# needed sixteen times the usual ones for the filters' multipliers (run
# record "Equivalence proved in full"), and pqi7 has the same multipliers,
# fewer of them.
patience = 16

# axil_clk is clk divided by two, with its edges on clk's
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/pqi7/synth/pqi7.v"
def = "build/pqi7/final/pqi7.def"
gds = "build/pqi7/final/pqi7.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pqi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqi_shift.sdc"]

# Macros: the kit's views, with our own simulation models. Their Liberty
# (the kit's typical view) is built without internal power and leakage by
# make macro-libs, since power.macro_mw gives their power.
[[macro]]
name = "fakeram7_2048x39"
lib = "build/macros/fakeram7_2048x39.lib"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/macros/fakeram7_256x32.lib"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/macros/fakeram7_128x64.lib"
model = ["tb/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# AXI4-Lite bits that the register map does not use
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (Print-defect scoring unit: interface, section AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "no writable register has bits above 23 (WEIGHTS is the widest), so the top byte and its strobe are never stored (Print-defect scoring unit: interface, section Register map)"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is always 0 (Print-defect scoring unit: interface, section AXI4-Lite slave)"

# Tap masks. The line buffer keeps the same masks and flags at seven taps,
# over six slots.
[[retimed]]
registers = ["u_linebuf.mask_2", "u_linebuf.lb_taps"]
reason = "synthesis builds the tap masks from frame and flag registers that equal each other from reset on, so their next states match the RTL only from reset; the equivalence check of the synthesized and the placed netlist proves them equal to the RTL from reset"

# Runs past the twelve of the design's bench, on the seven-tap cases:
# saturation, command pulses, the second random seed, the rows past 65,535
# in one frame, the stream alignment through resets and the stalled
# reference. The area run
# needs a preload that reaches inside the design, so it stays in the
# simulator's run list only.
[[extra_bench]]
top = "pqi_tb"
files = ["tb/axil_checker.sv", "tb/axis_checker.sv", "tb/ref_checker.sv", "tb/pqi_tb.sv"]
defines = ["PQI_KERNEL_TAPS=7", "PQI7"]
timescale = "1ns/1ps"
plusargs = ["+test=scoresum +cases=tests/cases7", "+test=rowcount +cases=tests/cases7", "+test=clears +cases=tests/cases7", "+test=random +seed=2 +cases=tests/cases7", "+test=rowwrap +cases=tests/cases7", "+test=align_release +cases=tests/cases7", "+test=align_inside +cases=tests/cases7", "+test=align_ahead +cases=tests/cases7", "+test=align_third +cases=tests/cases7", "+test=refstall +cases=tests/cases7"]
