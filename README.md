# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port. It is
hardened as one flat block, `pqi`, in ASAP7 at 1.08 GHz, with 21 SRAM macros,
and in a second outline, `pqi_rev2`, whose east edge is moved west.

<img src="doc/images/pqi_final.png" alt="routed pqi" height="400">

The routed block (`make final-picture`, commit 5221045): four columns of
line-buffer macros under the north edge, the filters and the register block
in the centre channel, and the blob extractor with its five small macros in
the south band.

## Status

Not signed off. The whole sign-off run of `pqi` on the layout of commit
5221045 ended in SIGNOFF PASS (runs/008-signoff-pass.rst), but the project's
own clock-path slew check finds one clock buffer input at 63.9 ps against the
60 ps limit at SS, so `make signoff` fails there (signoff/pending). The fix
is an ECO on the routed database, not yet written. The LEF abstract and the
Liberty models of the hand-off are not built yet.

The RTL is frozen at commit de48e4e (doc/specification.rst, RTL freeze).
The second outline, `pqi_rev2`, is routed but has had no whole sign-off run,
and its scan-enable tree misses the slew limit (signoff/pending), so it is
not signed off.

## Targets

Figures are at SS, 0.63 V, 100 C unless stated. The sign-off figures come
from the whole run `signoff run signoff/pqi.toml` on the layout of commit
5221045 (runs/007-final-signoff.rst; recorded in runs/signoff.csv); the
synthesis and placement figures from the CI run of the same commit.

| target | limit | measured | commit and run |
| --- | --- | --- | --- |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +39.1 ps worst slack, both modes, every corner | 5221045, whole sign-off |
| hold | 8 ps uncertainty, at FF | +12.8 ps worst slack | 5221045, whole sign-off |
| AXI4-Lite clock | 1.852 ns, divided from `clk` | timed with `clk`, included above | 5221045, whole sign-off |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met (sdc, slack and clocks checks) | 5221045, whole sign-off |
| port register spread | 5% of the period (46.3 ps) | 15.0 ps (sign-off); `clk` 13.3 ps and `axil_clk` 7.8 ps at SS, skew 23.4 and 15.5 ps, insertion about 324 and 296 ps (own check) | 5221045, whole sign-off and `make clock-skew` |
| clock-path slew | 60 ps at every corner and mode | 30.6 ps at register clock pins, typical (sign-off); own check over every clock-network pin: 63.9 ps at SS (one pin, open), 54.7 ps at TT, 52.2 ps at FF | 5221045, whole sign-off and `make clock-slew` |
| throughput | 1 pixel per cycle | 1.0 (`FIGURE pixels_per_cycle`, workload run) | 5221045, whole sign-off (bench) |
| cells | about 52,000 | 55,987 synthesized, `KERNEL_TAPS` = 9 (runs/001-first-synthesis.rst) | 5221045, `make ci` |
| SRAM macros | 21 | 21 | 5221045, `make ci` |
| SLVT share | at most 32% | 8.3% synthesized; 10.9% routed | 5221045, `make ci` and `make vt-share` |
| outline | 3.6 : 1 at 43% | core 203.796 x 733.590 um, die 209.196 x 738.990 um (154,594 um2), 42.99% at start | 5221045, floorplan check |
| second outline | east edge moved to 48% | core 182.520 x 733.590 um, 48.0%; routed, setup +56 ps, hold +13 ps (sign-off timing checks only) | runs/006-grid-and-scan-enable.rst |
| static IR drop | 3% per rail | VDD 0.90%, VSS 2.15% (estimate: macro power from the specification's figures) | 5221045, whole sign-off |
| power | | 124.6 mW on the workload run (estimate, typical macro views) | 5221045, whole sign-off |
| signal layers | M1 to M7 | M2 to M7 | 5221045, whole sign-off (routing) |
| DRC, LVS | no class beyond a stock block's | clean (311 of 1,554 windows, as sign-off draws them); LVS clean | 5221045, whole sign-off |
| scan | 16 chains, balanced per domain | 15 x 836 (`clk`), 1 x 389 (`axil_clk`); a pattern shifts through all 16 in 964 cycles | 5221045, floorplan check and `make scan-shift` |
| coverage | 90% of lines and branches | 99.7% and 98.2% | 5221045, whole sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 5221045, whole sign-off |

Figures that rest on the fakeram timing or power views are estimates,
because those views are typical only (derated 10% at the other corners).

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
| `make synth`, `make place`, `make final` | synthesis; floorplan, placement and scan stitching; clock tree, routing, fill and GDS |
| `make checks` | the own checks: scan shift, clock-path slew, skew and insertion delay, SLVT share (`make checks-selftest` shows each failing on a bad input) |
| `make signoff` | the layout to GDS, the own checks and the whole sign-off run (the figures above come from its steps run one by one; it has not yet been run end to end from a clean checkout) |
| `OUTLINE=pqi_rev2` | the same for the second outline |

Build results go to build/, which is never committed. The documents are
doc/specification.rst (function, pipeline, floorplan, sizes and margins, RTL
freeze), doc/interface.rst (ports, registers, where requests meet),
doc/design_review.rst, doc/verification.rst and doc/integration.rst; runs/
holds the run table and records.
