include = ["signoff/pqi.limits.toml", "signoff/pqi.power.toml"]
design = "design.json"

# The RTL comparison leaves to random cycles the registers whose proof runs
# out of time, nearly all of them bits of the filters' multipliers, which
# synthesis builds in another form than the RTL: 1,510 in a whole run at the
# usual budgets, 796 in a run of that check alone at sixteen times. The
# budgets only bound the time a check may take (run record "Equivalence
# proved in full").
patience = 16

# axil_clk is clk divided by two, with its edges on clk's
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/pqi/synth/pqi.v"
def = "build/pqi/final/pqi.def"
gds = "build/pqi/final/pqi.gds"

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

# Tap masks
[[retimed]]
registers = ["u_linebuf.mask_2", "u_linebuf.lb_taps"]
reason = "synthesis builds the tap masks from frame and flag registers that equal each other from reset on, so their next states match the RTL only from reset; the equivalence check of the synthesized and the placed netlist proves them equal to the RTL from reset"

# Runs past the twelve of the design's bench: saturation, command pulses,
# the second random seed, whose place the sequence run takes, the rows past
# 65,535 in one frame, the stream alignment through resets and the stalled
# reference.
# The area run needs a preload that reaches inside the design, so it stays
# in the simulator's run list only.
[[extra_bench]]
top = "pqi_tb"
files = ["tb/axil_checker.sv", "tb/axis_checker.sv", "tb/ref_checker.sv", "tb/pqi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scoresum", "+test=rowcount", "+test=clears", "+test=random +seed=2", "+test=rowwrap", "+test=align_release", "+test=align_inside", "+test=align_ahead", "+test=align_third", "+test=refstall"]

# Mean clock insertion at the registers, behind the ports' BUFx2 drivers:
# one figure a corner for both clocks and both outlines, 460 ps at SS and
# 275 ps at FF, within 15 ps (integration notes, section Clocks)
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.445
max = 0.475

[[goal]]
figure = "clock_arrival_axil_clk_func_SS_ns"
min = 0.445
max = 0.475

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.260
max = 0.290

[[goal]]
figure = "clock_arrival_axil_clk_func_FF_ns"
min = 0.260
max = 0.290
