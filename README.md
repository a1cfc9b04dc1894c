# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port. It is
hardened as one flat block in ASAP7 at 1.08 GHz, with 21 SRAM macros, in two
outlines: `pqi`, and `pqi_rev2`, whose east edge is moved 21.3 um west.

<img src="doc/images/pqi_final.png" alt="routed pqi" height="400"> <img src="doc/images/pqi_rev2_final.png" alt="routed pqi_rev2" height="400">

The routed blocks of release 1.0 (`make final-picture`, commit 5a732c9),
`pqi` on the left and `pqi_rev2` on the right: four columns of line-buffer
macros under the north edge, the filters and the register block in the
centre channel, and the blob extractor with its five small macros in the
south band. The congestion picture of the base's global route is
doc/images/pqi_congestion.png (`make congestion-picture`).

## Release 1.0

Release 1.0 is commit 5a732c9. From a clean checkout of it, with an empty
build folder, `make signoff`, `make signoff OUTLINE=pqi_rev2`, `make views`
for both outlines and `signoff run signoff/NAME.toml --release` for both
ran (run records "Release 1.0, pqi" and "Release 1.0, pqi_rev2" in runs/).

**Not signed off against the current limits.** The specification's limits
now hold the block to half of the 3% IR-drop limit on each rail (1.5%),
leaving the other half to the chip's grid. Release 1.0 drops 2.15% (`pqi`)
and 2.51% (`pqi_rev2`) on VSS, so both outlines miss that goal, which stands
in the sign-off list of open items (signoff/pending) until release 1.1.

Against the limits of its own day, release 1.0 was signed off: the whole
sign-off run ended in SIGNOFF PASS
for `pqi` and for `pqi_rev2`, and so did the release run of each;
every own check (scan shift, clock-path slew, clock skew and insertion,
scan-enable tree, SLVT share, the floorplan check with its bad cases) and
every own check's self-test passed on both; the hand-off views of both were
written and read back. The RTL is frozen at commit de48e4e (specification, section RTL freeze).

What the sign-off does not cover, and what the chip must know:

- The SRAM macros have typical-only timing views and no power in their
  Liberty, so slack on paths through them (the worst hold path of
  `pqi_rev2` ends at one), the power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws (311 of
  1,554 for `pqi`, 282 of 1,406 for `pqi_rev2`). The kit has no LVS deck:
  the GDS's metal and vias were traced to the cells' pins, and no device was
  extracted.
- The equivalence of the RTL and the routed netlist rests on random
  simulation for 1,494 (`pqi`) and 1,495 (`pqi_rev2`) of 40,190 compare
  points.
- At a release only the design's own bench of twelve runs counts, and three
  mutants survive it: the reset term of the command-edge detector, which
  the `clears` run of the second bench kills; the reset value of the active
  weights; and `joined_now[2]`. The specification says why the last two
  cannot be seen at the ports, and the design review's table of mutant
  survivors records that neither piece of logic is needed. The mutant
  checks pass at 93.3% and 95.0% against limits of 85% and 70%.
- With ideal drivers, inputs miss hold at FF by up to 6.0 ps (`pqi`) and
  4.3 ps (`pqi_rev2`): the chip must drive every input through at least a
  BUFx2 (integration notes, section Port timing).
- The scan chain of `axil_clk` is chain 7 in `pqi` and chain 8 in
  `pqi_rev2`.

## Targets

Every figure is from commit 5a732c9: the whole sign-off run of each outline
(`build/signoff/NAME-full`, recorded in runs/signoff.csv), the own checks and
`make views` of the same `make signoff`, from a clean checkout (runs 010 and
011 in runs/). Figures are at SS, 0.63 V, 100 C unless stated.

| target | limit | `pqi` | `pqi_rev2` | run |
| --- | --- | --- | --- | --- |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +46.9 ps worst slack (TT +164.8, FF +222.1) | +33.3 ps (TT +172.9, FF +226.6) | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +13.6 ps | +10.8 ps (into a macro, estimate) | whole sign-off, slack |
| scan shift and capture | 10 ns, 3 ns budgets | setup +3,335 ps, hold +34.3 ps at SS | setup +3,339 ps, hold +33.9 ps at SS | whole sign-off, slack |
| AXI4-Lite clock | 1.852 ns, divided from `clk` | timed with `clk`, included above | included above | whole sign-off |
| max slew and load | 320 ps, 23.04 fF | 257.8 ps, 11.0 fF | 256.0 ps, 11.8 fF | whole sign-off, electrical |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 22.7 ps (`rec_tready`) | met; 42.6 ps (`rec_tready`) | whole sign-off (sdc, slack, clocks), `make views` |
| port register spread | 5% of the period (46.3 ps) | `clk` 13.5 ps, `axil_clk` 3.4 ps | `clk` 12.5 ps, `axil_clk` 4.4 ps | `make clock-skew` |
| clock insertion, `clk` and `axil_clk` | none (given to the chip) | 367.1 and 392.3 ps mean, skew 24.3 and 6.7 ps | 443.8 and 339.4 ps mean, skew 27.3 and 9.0 ps | `make clock-skew` |
| clock-path slew | 60 ps at every corner and mode | 44.5 / 36.4 / 33.4 ps at SS / TT / FF, both modes | 45.8 / 36.4 / 33.4 ps, both modes | `make clock-slew` |
| scan-enable tree | 320 ps slew | 176.8 / 121.1 / 93.4 ps at SS / TT / FF; widest net 229.3 um, load 50.0 fF at SS | 151.7 / 124.5 / 112.6 ps; widest net 202.3 um, load 52.4 fF at SS (before the regroup, in the record "M7 pitch and the scan-enable tree": 750.7 ps, 773.5 um) | `make scan-enable` |
| throughput | 1 pixel per cycle | 1.0 (workload run) | 1.0 | whole sign-off, bench |
| cells | about 52,000 | 55,987 synthesized (`KERNEL_TAPS` = 9); 69,272 placed | 55,987; 73,062 placed | whole sign-off, size |
| SRAM macros | 21 | 21 | 21 | whole sign-off, macros |
| SLVT share | at most 32% | 13.0% routed | 10.7% routed | `make vt-share` |
| outline | 3.6 : 1 at 43%; second outline at 48% | die 209.196 x 738.990 um (154,594 um2, goal 154,600), 43.0% at start | die 187.920 x 738.990 um (138,871 um2, goal 138,900), 48.0% at start | whole sign-off, goals; floorplan check |
| pins | frozen at hand-off | 290, as in flow/pins.csv | 290, north and south as in `pqi`, reference pins on the moved edge | floorplan check |
| static IR drop | 3% per rail | VDD 0.96%, VSS 2.15% (estimate) | VDD 1.01%, VSS 2.51% (estimate) | whole sign-off, ir |
| power | | 124.7 mW, workload run at TT (estimate) | 125.5 mW (estimate) | whole sign-off, power |
| signal layers | M1 to M7 | M2 to M7, nothing above | M2 to M7 | whole sign-off, routing |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | clean; clean | whole sign-off, drc and lvs |
| scan | 16 chains, balanced per domain | 15 x 836 (`clk`), 1 x 389 (`axil_clk`); 964 shift cycles | the same | floorplan check, `make scan-shift` |
| coverage | 90% of lines and branches | 99.7% and 98.2% (own bench alone) | the same | whole sign-off, coverage |
| mutants | 85% of all, 70% in control | 93.3% and 95.0% (own bench alone) | the same | whole sign-off, mutants |

The test bench and its figures do not depend on the outline; the whole run
of each outline runs them again.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout
and Python 3 with numpy. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in tools/.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model's cases, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, the floorplan check and its bad case, and the four-state run |
| `make sim` | every testbench run in the simulator (`RUN=name` for one) |
| `make synth`, `make place`, `make final` | synthesis; floorplan, placement and scan stitching; clock tree, routing, the post-route repair, fill and GDS |
| `make signoff` | the layout to GDS, the floorplan and power-source checks, the whole recorded sign-off run, every own check and their self-test |
| `make checks`, `make checks-selftest` | the own checks on the final layout with the whole run's parasitics: scan shift, clock-path slew, skew and insertion delay, the scan-enable tree, SLVT share; and each of them failing on a bad input |
| `make views`, `make views-selftest` | the hand-off views (GDS, LEF, Liberty models per mode and corner, netlists, SPEF, SDC), each read back; and each read-back failing on a bad view |
| `make input-hold` | a report of input hold at FF with ideal port drivers |
| `make final-picture`, `make congestion-picture` | the routed layout and the global route's congestion |
| `OUTLINE=pqi_rev2` | any of the above for the second outline |

Build results go to build/, which is never committed. The documents in doc/
are the specification (function, pipeline, floorplan, scan, sizes and
margins, RTL freeze), the interface (ports, registers, where requests meet),
the design review, the verification plan and the integration notes (the
hand-off note for both outlines); runs/ holds the run table and the run
records.
