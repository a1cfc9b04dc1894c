include = "signoff/pqi.limits.toml"
design = "design.json"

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

# Macros: the kit's views, with our own simulation models
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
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
