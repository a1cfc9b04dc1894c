# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port. It is
hardened as one flat block, `pqi`, in ASAP7 at 1.08 GHz, with 21 SRAM macros,
and in a second outline, `pqi_rev2`, whose east edge is moved west.

<img src="doc/images/pqi_place.png" alt="placed pqi" height="400">

The placed block (`make place-picture`, commit 4d4c49d): four columns of
line-buffer macros under the north edge, the filters and the register block
in the centre channel, and the blob extractor with its five small macros in
the south band. Colour shows placement density.

## Status

Not signed off. The RTL, the testbench and the flow through placement are
complete and pass CI; the clock tree, routing and the whole sign-off run come
next. The RTL is not frozen yet.

## Targets

Figures are at SS, 0.63 V, 100 C unless stated. "placed" means after
placement with scan chains stitched and ideal clocks, before the clock tree,
so hold and port skew are not measured yet.

| target | limit | measured | commit and run |
| --- | --- | --- | --- |
| core clock | 0.926 ns | placed WNS +69.5 ps, TNS 0 | 4d4c49d, `make ci` (placement step) |
| AXI4-Lite clock | 1.852 ns, divided from `clk` | timed with `clk` in the same placed run | 4d4c49d, `make ci` |
| throughput | 1 pixel per cycle | 1.0 (`FIGURE pixels_per_cycle`, workload run) | 4d4c49d, `make ci` (sign-off bench) |
| cells | about 52,000 | 56,076 synthesized, with `KERNEL_TAPS` = 9 | 4d4c49d, `make synth` |
| SRAM macros | 21 | 21 | 4d4c49d, `make synth` |
| SLVT share | at most 32% | 8.2% synthesized, 7.7% placed | 4d4c49d, `make synth`, `make place` |
| outline | 3.6 : 1 at 43% | core 203.796 x 733.590 um (3.600), 42.99% at start, 44.3% placed | 4d4c49d, floorplan check |
| second outline | east edge moved to 48% | core 182.520 x 733.590 um, 48.0%, placed WNS +67.1 ps | 69a9312, `make place OUTLINE=pqi_rev2` |
| pin sides | west, east, south, north as specified | pass | 4d4c49d, floorplan check |
| scan | 16 chains, balanced per domain | 15 x 836 (`clk`), 1 x 389 (`axil_clk`) | 4d4c49d, floorplan check |
| coverage | 90% lines and branches | pass | 4d4c49d, sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | pass | 4d4c49d, sign-off mutants |
| equivalence | placed netlist equal to the RTL | equivalent | 4d4c49d, `make ci` (equivalence step) |
| hold at FF, port skew, clock slew | sign-off | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |
| DRC, LVS | sign-off | not run yet | |

## Use

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout
and Python 3 with numpy. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
tools/README.rst.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model's cases, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, the floorplan check and its bad case, and the four-state run |
| `make sim` | every testbench run in the simulator (`RUN=name` for one) |
| `make synth`, `make place` | synthesis; floorplan, placement and scan stitching |
| `make place OUTLINE=pqi_rev2` | the same for the second outline |

Build results go to build/, which is never committed. The documents are
doc/specification.rst (function, pipeline, floorplan, sizes and margins),
doc/interface.rst (ports, registers, where requests meet),
doc/design_review.rst and doc/integration.rst.
