# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port. It is
hardened as one flat block in ASAP7 at 1.08 GHz, with 21 SRAM macros, in two
outlines: `pqi`, and `pqi_rev2`, whose east edge is moved 21.3 um west.

<img src="doc/images/pqi_final.png" alt="routed pqi" height="400"> <img src="doc/images/pqi_rev2_final.png" alt="routed pqi_rev2" height="400">

The routed blocks of release 1.1 (`make final-picture`, commit dfc1fad),
`pqi` on the left and `pqi_rev2` on the right: four columns of line-buffer
macros under the north edge, the filters and the register block in the
centre channel, and the blob extractor with its five small macros in the
south band. The congestion picture of the base's global route is
doc/images/pqi_congestion.png (`make congestion-picture`).

## Release 1.2

Release 1.2 adds MIN_AREA (interface, section Register map): a strong blob
whose area is below it sends no record, so that dust and single-pixel
specks stop filling the record stream. The base layers are not yet
released, so the change goes in as an all-layer ECO on the routed
databases of release 1.1, not as a new layout. The RTL change, the
testbench, its cases and the model are patches in eco/min_area/ to copies
of the released files, which `make eco-sources` applies under build/, so
rtl/, tb/ and tests/cases/ stay as released and `make` still rebuilds
release 1.1. The ECO levels `pqi_eco` and `pqi_rev2_eco`
(signoff/NAME_eco.toml) include each outline's locked limits, compare the
ECO netlist with the resynthesized patched RTL, and hold the ECO layout to
the release DEF in `[frozen]`.

Release 1.2 is commit 5a7c51d. From a clean checkout of it, with an empty
build folder, `make signoff` and `make signoff OUTLINE=pqi_rev2` ran (each
the ECO level's whole run with its own checks, then release 1.1's whole
run with its own checks), then `make views`, `make eco-views` and `make
input-hold` for both outlines, `make eco-views-insertion`, and
`signoff run signoff/NAME_eco.toml --release` for both, one sign-off run
at a time (run records "Release 1.2, pqi" and "Release 1.2, pqi_rev2").

**Both ECO levels are signed off.** The whole run and the release run of
`pqi_eco` and of `pqi_rev2_eco` end in SIGNOFF PASS, `[frozen]` and the
ECO's own goals included, and release 1.1's levels `pqi` and `pqi_rev2`
still end in SIGNOFF PASS in the same `make signoff`. Every own check and
its self-test passes on all four layouts, and the ECO's views are written
and read back. The sign-off list of open items is empty. `git diff de48e4e
5a7c51d -- rtl` is empty, and release 1.1's flow scripts, pin table,
constraints and layout make file are unchanged since dfc1fad (the ECO's
scripts are new, in flow/eco/).

What the sign-off of release 1.2 does not cover, beyond the list under
release 1.1 below, which holds for the ECO layouts too:

- The equivalence of the patched RTL and the ECO netlist rests on random
  simulation for 1,490 (`pqi_eco`) and 1,494 (`pqi_rev2_eco`) of 40,316
  compare points. The ECO netlist against the patched synthesis is proved
  in functional mode, with `scan_en` low and the scan outputs not compared
  (sign-off's equiv; `make eco-patch-check` at 14,363 points); the chains
  are checked by the scan shift simulation.
- At a release only the design's own bench counts: mutants 93.3% and 95.0%
  on the patched RTL, and the three survivors are release 1.1's; none is in
  the new logic. With every run of the patched bench they are 96.7% and
  95.0%.
- With ideal drivers, inputs miss hold at FF by up to 2.2 ps (`pqi_eco`,
  two inputs) and 3.6 ps (`pqi_rev2_eco`, two inputs), so the BUFx2 drive of
  release 1.1 stays a requirement.
- The scan patterns must be generated again: the chains are 3 flip-flops
  longer at most (integration notes, section Test).

<img src="doc/images/pqi_eco_final.png" alt="routed pqi after the ECO" height="400"> <img src="doc/images/pqi_rev2_eco_final.png" alt="routed pqi_rev2 after the ECO" height="400">

The ECO layouts (`make eco-picture`, commit 070484f), `pqi` on the left and
`pqi_rev2` on the right. Every cell of release 1.1 that the ECO keeps
stays in its place, and the ECO removes only the logic that the change
leaves dead.

| figure | `pqi` 1.1 | `pqi` ECO | `pqi_rev2` 1.1 | `pqi_rev2` ECO |
| --- | --- | --- | --- | --- |
| whole run and release run | SIGNOFF PASS | SIGNOFF PASS (29 and 30 passed) | SIGNOFF PASS | SIGNOFF PASS (29 and 30 passed) |
| setup at SS, hold at FF | +37.0, +13.6 ps | +22.8, +13.4 ps | +59.8, +13.0 ps | +59.8, +13.0 ps |
| cells added, removed, resized, moved | none | 795, 296, 0, 0 | none | 752, 306, 0, 0 |
| nets rerouted (goal) | none | 1,962 (at most 2,158) | none | 1,931 (at most 2,123) |
| mean insertion `clk`, SS and FF | 461.5, 280.5 ps | 462.4, 281.0 ps | 456.6, 274.8 ps | 457.1, 275.1 ps |
| mean insertion `axil_clk`, SS and FF | 460.7, 269.9 ps | 461.6, 270.5 ps | 468.7, 284.9 ps | 470.1, 285.8 ps |
| IR drop, VDD and VSS | 0.92%, 0.61% | 0.92%, 0.61% | 1.06%, 0.55% | 1.06%, 0.55% |
| power, workload at TT | 61.0 mW | 61.1 mW | 61.2 mW | 61.3 mW |
| scan chains | 15 x 836, 1 x 389 | 4 x 839, 11 x 838, 1 x 397 | the same | the same |

The 1.1 columns are release 1.1's whole runs (records "Release 1.1, pqi"
and "Release 1.1, pqi_rev2"), which the `make signoff` of 5a7c51d repeated
with the same figures. The ECO columns are that `make signoff`'s whole runs
`build/signoff/NAME_eco-full`, recorded in runs/signoff.csv; they equal the
working build's runs (records "The MIN_AREA ECO, pqi" and "The MIN_AREA
ECO, pqi_rev2"), and each ECO DEF is byte for byte the working build's.
The ECO's timing models agree in clock insertion within 7.0 ps at SS and
13.7 ps at FF (`make eco-views-insertion`, limit 15 ps), and each ECO LEF
has the pins and the size of release 1.1's (`make eco-views`).

One fault of the make files showed in the release clone: `make
OUTLINE=pqi_rev2 build/pqi_rev2_eco/final/pqi_rev2.gds` asked for alone in
an empty build found no rule for the release netlist, which `make signoff`
builds only through the order of its prerequisites. 2b98904, after the
release, adds the rule; the same target in an empty clone of it built the
same ECO DEF byte for byte. Nothing that the release runs judged depends
on it.

## Release 1.1

Release 1.1 is commit dfc1fad. From a clean checkout of it, with an empty
build folder, `make signoff`, `make signoff OUTLINE=pqi_rev2`, `make views`
for both outlines and `signoff run signoff/NAME.toml --release` for both
ran (run records "Release 1.1, pqi" and "Release 1.1, pqi_rev2" in runs/).

**Both outlines are signed off against the current limits.** The whole
sign-off run ends in SIGNOFF PASS for `pqi` and for `pqi_rev2`, with the
goal of 1.5% on each rail's IR drop and the goals on the clock insertion,
and so does the release run of each. Every own check and its self-test
passes on both, the hand-off views of both are written and read back, and
`make views-insertion` finds the two outlines' timing models within 15 ps
of each other in clock insertion at SS and FF. The sign-off list of open
items is empty. The RTL is frozen at commit de48e4e (specification, section
RTL freeze), and `git diff de48e4e dfc1fad -- rtl` is empty.

### Changed since release 1.0

Release 1.0 is commit 5a732c9 (run records "Release 1.0, pqi" and "Release
1.0, pqi_rev2"). Pins and outline are unchanged (floorplan check), and so
are the RTL and the testbench (the lock).

| item | release 1.0 | release 1.1 | record |
| --- | --- | --- | --- |
| macro power | the kit's Liberty power (3.0 mW a macro) counted on top of the specification's figure: macros 91.1 mW, total 124.7 mW (`pqi`) | the specification's figure alone (26.5 mW for 21 macros) plus the switching of the nets they drive: macros 27.2 mW, total 61.0 mW (`pqi`), 61.2 mW (`pqi_rev2`) | "Macro power from the specification" |
| IR drop, share of the 3% limit | VSS 2.15% (`pqi`) and 2.51% (`pqi_rev2`), assuming the chip's first VSS strap 40 um up | at most 0.92% (`pqi`) and 1.06% (`pqi_rev2`) against a goal of 1.5% a rail, from the chip's M8 straps in VDD/VSS pairs every 40 um | "The chip's share of the IR drop" |
| clock insertion, mean at SS | `clk` 367.1 and 443.8 ps, `axil_clk` 392.3 and 339.4 ps (`pqi`, `pqi_rev2`) | every clock 456.6 to 468.7 ps at SS and 269.9 to 284.9 ps at FF, goals 460 and 275 ps within 15 ps, and the macros within 22 ps of their registers | "One clock insertion for both outlines" |
| scan chain map | `axil_clk` on chain 7 (`pqi`) or 8 (`pqi_rev2`) | chain 7 in both, fixed in the pin table | "The scan chain map" |

What the sign-off does not cover, and what the chip must know:

- The SRAM macros have typical-only timing views, and their power is the
  specification's figure with no activity behind it (the kit's Liberty
  power is removed, record "Macro power from the specification"), so slack
  on paths through them, the power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws (311 of
  1,554 for `pqi`, 282 of 1,406 for `pqi_rev2`). The kit has no LVS deck:
  the GDS's metal and vias were traced to the cells' pins, and no device was
  extracted.
- The equivalence of the RTL and the routed netlist rests on random
  simulation for 1,498 (`pqi`) and 1,490 (`pqi_rev2`) of 40,190 compare
  points.
- At a release only the design's own bench of twelve runs counts, and three
  mutants survive it: the reset term of the command-edge detector, which
  the `clears` run of the second bench kills; the reset value of the active
  weights; and `joined_now[2]`. The specification says why the last two
  cannot be seen at the ports, and the design review's table of mutant
  survivors records that neither piece of logic is needed. The mutant
  checks pass at 93.3% and 95.0% against limits of 85% and 70%.
- With ideal drivers, inputs miss hold at FF by up to 2.8 ps (`pqi`, one
  input) and 3.1 ps (`pqi_rev2`, three inputs): the chip must drive every
  input through at least a BUFx2 (integration notes, section Port timing).
- The IR drop assumes the chip's M8 straps of the integration notes
  (section Power); a chip grid with fewer or narrower straps over the block
  must be checked against the block's supply pins.

## Targets of release 1.2

Every figure is from commit 5a7c51d: the whole sign-off run of each ECO
level (`build/signoff/NAME_eco-full`, recorded in runs/signoff.csv), the own
checks and `make eco-views` of the same `make signoff`, from a clean
checkout (records "Release 1.2, pqi" and "Release 1.2, pqi_rev2" in runs/).
Figures are at SS, 0.63 V, 100 C unless stated. Release 1.1's figures
follow in the next table.

| target | limit | `pqi_eco` | `pqi_rev2_eco` | run |
| --- | --- | --- | --- | --- |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +22.8 ps worst slack (TT +164.5, FF +222.5) | +59.8 ps (TT +181.3, FF +235.8) | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +13.4 ps | +13.0 ps | whole sign-off, slack |
| scan shift and capture | 10 ns, 3 ns budgets | setup +3,268 ps, hold +29.1 ps at SS | setup +3,272 ps, hold +33.5 ps at SS | whole sign-off, slack |
| max slew and load | 320 ps, 23.04 fF | 271.8 ps, 11.7 fF | 293.8 ps, 12.25 fF | whole sign-off, electrical |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 19.9 ps (`rec_tready`) | met; 31.9 ps (`rec_tvalid`) | whole sign-off (sdc, slack, clocks), `make eco-views` |
| port register spread | 5% of the period (46.3 ps) | `clk` 10.6 ps, `axil_clk` 3.2 ps | `clk` 15.1 ps, `axil_clk` 4.1 ps | `make clock-skew` in `make eco-signoff` |
| clock insertion, mean | 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines | `clk` 462.4 and 281.0 ps, `axil_clk` 461.6 and 270.5 ps (SS and FF); skew 21.3 and 9.3 ps at SS | `clk` 457.1 and 275.1 ps, `axil_clk` 470.1 and 285.8 ps; skew 30.8 and 13.9 ps | whole sign-off, goals; `make clock-skew` |
| clock-path slew | 60 ps at every corner and mode | 57.8 / 39.9 / 33.2 ps at SS / TT / FF, both modes | 55.8 / 38.5 / 33.6 ps, both modes | `make clock-slew` |
| scan-enable tree | 320 ps slew | 176.7 / 121.1 / 93.3 ps at SS / TT / FF | 160.7 / 124.7 / 110.8 ps | `make scan-enable` |
| throughput | 1 pixel per cycle | 1.0 (workload run) | 1.0 | whole sign-off, bench |
| cells | about 52,000 | 56,213 in the patched synthesis; 70,802 placed (795 added, 296 removed) | 56,213; 71,374 placed (752 added, 306 removed) | whole sign-off, size and frozen |
| cells moved or resized, nets rerouted | none moved or resized; nets from the trial plus 10% | 0, 0; 1,962 of at most 2,158 | 0, 0; 1,931 of at most 2,123 | whole sign-off, frozen and goals |
| SRAM macros | 21 | 21 | 21 | whole sign-off, macros |
| SLVT share | at most 32% | 11.8% routed | 14.7% routed | `make vt-share` |
| outline and pins | release 1.1's, frozen | unchanged | unchanged | whole sign-off, frozen; floorplan check; LEF pin comparison |
| static IR drop | 3% per rail; the block 1.5% | VDD 0.92%, VSS 0.61% (estimate) | VDD 1.06%, VSS 0.55% (estimate) | whole sign-off, ir and goals |
| power | | 61.1 mW, workload run at TT (estimate) | 61.3 mW (estimate) | whole sign-off, power |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | clean; clean | whole sign-off, drc and lvs |
| scan | 16 chains, balanced per domain, one map for both outlines | 4 x 839 and 11 x 838 (`clk`), 1 x 397 (`axil_clk`, chain 7); 967 shift cycles | the same | floorplan check with the ECO chain table, `make scan-shift` |
| coverage | 90% of lines and branches | 99.7% and 98.7% (patched bench, all runs) | the same | whole sign-off, coverage |
| mutants | 85% of all, 70% in control | 96.7% and 95.0% (patched bench, all runs) | the same | whole sign-off, mutants |

## Targets of release 1.1

Every figure is from commit dfc1fad: the whole sign-off run of each outline
(`build/signoff/NAME-full`, recorded in runs/signoff.csv), the own checks and
`make views` of the same `make signoff`, from a clean checkout (records
"Release 1.1, pqi" and "Release 1.1, pqi_rev2" in runs/). Figures are at
SS, 0.63 V, 100 C unless stated.

| target | limit | `pqi` | `pqi_rev2` | run |
| --- | --- | --- | --- | --- |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +37.0 ps worst slack (TT +163.8, FF +221.9) | +59.8 ps (TT +181.6, FF +235.9) | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +13.6 ps | +13.0 ps | whole sign-off, slack |
| scan shift and capture | 10 ns, 3 ns budgets | setup +3,348 ps, hold +34.1 ps at SS | setup +3,311 ps, hold +33.5 ps at SS | whole sign-off, slack |
| AXI4-Lite clock | 1.852 ns, divided from `clk` | timed with `clk`, included above | included above | whole sign-off |
| max slew and load | 320 ps, 23.04 fF | 271.8 ps, 11.7 fF | 275.1 ps, 11.7 fF | whole sign-off, electrical |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 19.6 ps (`rec_tready`) | met; 54.3 ps (`rec_tready`) | whole sign-off (sdc, slack, clocks), `make views` |
| port register spread | 5% of the period (46.3 ps) | `clk` 11.5 ps, `axil_clk` 2.7 ps | `clk` 15.8 ps, `axil_clk` 5.1 ps | `make clock-skew` |
| clock insertion, mean | 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines | `clk` 461.5 and 280.5 ps, `axil_clk` 460.7 and 269.9 ps (SS and FF); skew 21.5 and 7.1 ps at SS | `clk` 456.6 and 274.8 ps, `axil_clk` 468.7 and 284.9 ps; skew 31.2 and 12.2 ps | whole sign-off, goals; `make clock-skew` |
| clock-path slew | 60 ps at every corner and mode | 44.5 / 36.2 / 33.2 ps at SS / TT / FF, both modes | 44.3 / 36.7 / 33.6 ps, both modes | `make clock-slew` |
| scan-enable tree | 320 ps slew | 176.7 / 121.1 / 93.3 ps at SS / TT / FF; widest net 229.3 um, load 50.0 fF at SS | 159.6 / 124.7 / 110.8 ps; widest net 193.6 um, load 55.0 fF at SS | `make scan-enable` |
| throughput | 1 pixel per cycle | 1.0 (workload run) | 1.0 | whole sign-off, bench |
| cells | about 52,000 | 55,987 synthesized (`KERNEL_TAPS` = 9); 70,303 placed | 55,987; 70,928 placed | whole sign-off, size |
| SRAM macros | 21 | 21 | 21 | whole sign-off, macros |
| SLVT share | at most 32% | 11.9% routed | 14.7% routed | `make vt-share` |
| outline | 3.6 : 1 at 43%; second outline at 48% | die 209.196 x 738.990 um (154,594 um2, goal 154,600), 43.0% at start | die 187.920 x 738.990 um (138,871 um2, goal 138,900), 48.0% at start | whole sign-off, goals; floorplan check |
| pins | frozen at hand-off | 290, as in flow/pins.csv | 290, north and south as in `pqi`, reference pins on the moved edge | floorplan check |
| static IR drop | 3% per rail; the block 1.5% | VDD 0.92%, VSS 0.61% (estimate) | VDD 1.06%, VSS 0.55% (estimate) | whole sign-off, ir and goals |
| power | | 61.0 mW, workload run at TT (estimate) | 61.2 mW (estimate) | whole sign-off, power |
| signal layers | M1 to M7 | M2 to M7, nothing above | M2 to M7 | whole sign-off, routing |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | clean; clean | whole sign-off, drc and lvs |
| scan | 16 chains, balanced per domain, one map for both outlines | 15 x 836 (`clk`), 1 x 389 (`axil_clk`, chain 7); 964 shift cycles | the same | floorplan check, `make scan-shift` |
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
| `make ci` | the test command: the model's cases, the macro Liberty and its self-test, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, the floorplan check and its bad case, and the four-state run |
| `make sim` | every testbench run in the simulator (`RUN=name` for one) |
| `make synth`, `make place`, `make final` | synthesis; floorplan with the spare cells, placement and scan stitching; clock tree, routing, the post-route repair, fill and GDS |
| `make spare-table` | the spare table flow/spares.csv from a floorplan of `pqi` (specification, section Spare cells) |
| `make check-floorplan`, `make check-floorplan-case` | the floorplan check of the placed DEF (`FLOORPLAN_STAGE=final` for the final one), and its bad cases |
| `make signoff` | the layout to GDS, the floorplan and power-source checks, the whole recorded sign-off run, every own check and their self-test |
| `make checks`, `make checks-selftest` | the own checks on the final layout with the whole run's parasitics: scan shift, clock-path slew, skew and insertion delay, the scan-enable tree, SLVT share; and each of them failing on a bad input |
| `make views`, `make views-selftest` | the hand-off views (GDS, LEF, Liberty models per mode and corner, netlists, SPEF, SDC), each read back; and each read-back failing on a bad view |
| `make input-hold` | a report of input hold at FF with ideal port drivers |
| `make macro-libs`, `make macro-libs-selftest` | the SRAM Liberty that the sign-off reads, without the macros' own power, compared with the kit's timing; and the comparison failing on bad copies |
| `make views-insertion`, `make views-insertion-selftest` | both outlines' timing models compared for clock insertion at SS and FF (after `make views` of each); and the comparison failing on a late model |
| `make final-picture`, `make congestion-picture` | the routed layout and the global route's congestion |
| `make eco-sources`, `make eco-sim`, `make eco-fourstate` | the patched copies of release 1.2 under build/eco/min_area/src; every testbench run and the four-state run on them in the simulator |
| `make eco-synth`, `make eco-patch`, `make eco-patch-check` | synthesis of the patched RTL; the edit list of the ECO for one outline, proved equal to that synthesis; and the proof failing on a list with one rewire dropped |
| `make eco-layout` | the ECO from the edit list on the routed release database: the edits, legal places among locked cells, incremental routing, repair, fill, the final DEF, netlist, SPEF and GDS in build/OUTLINE_eco, and a report against the start (see below) |
| `make eco-signoff` | the ECO level's whole recorded sign-off run with the proof, the frozen table, the floorplan check with the ECO chain table and its bad case, the power sources, every own check and their self-test on the ECO layout; `make signoff` runs it ahead of the release level |
| `make eco-views`, `make eco-views-insertion`, `make eco-views-selftest` | the views of the ECO layout, read back, with the LEF's pins compared with release 1.1's; both ECO layouts' models compared for clock insertion; and the pin comparison failing on a moved pin |
| `make eco-paths`, `make eco-picture` | the worst paths through the ECO's cells; the picture of the ECO layout |
| `make eco-selftest` | each check of the ECO stage failing on a bad edit list, a moved start cell and a negative slack (after `make eco-layout` of `pqi`) |
| `make clock-driver` | the delay of the clock ports' BUFx2 at SS and FF, as the mean register arrival with and without the constraints' drivers |
| `OUTLINE=pqi_rev2` | any of the above for the second outline |

Build results go to build/, which is never committed. The documents in doc/
are the specification (function, pipeline, floorplan, scan, sizes and
margins, RTL freeze), the interface (ports, registers, where requests meet),
the design review, the verification plan and the integration notes (the
hand-off note for both outlines); runs/ holds the run table and the run
records.

## Functional ECO

A change that adds a few hundred gates goes in as an all-layer ECO on the
routed database of release 1.1 rather than as a new layout. The edit list
(JSON, written by `make eco-patch` from the release layout's netlist and
the patched synthesis) names the cells to remove, the new nets and cells
with their pins, the moved input pins, the clock tree that each new
register or clock gate joins and the scan chain that each new flop joins
(eco/min_area/chains.csv, one table for both outlines). `make eco-layout
OUTLINE=pqi` applies it to
build/OUTLINE/orfs/results/asap7/OUTLINE/base/6_final.odb (`ECO_START`
names another database, `ECO_EDITS` another list) in build/OUTLINE_eco, or
in `ECO_BUILD` when it is given. The steps are in flow/eco/ and tools/eco.mk, each with its own
database in the build's eco/ folder and its own log, and the record "ECO
engine trials" in runs/ gives what the trials on both outlines came to.

| step | target | what it does |
| --- | --- | --- |
| start | `eco-start` | keeps the start database's DEF aside as start/OUTLINE.def |
| edit | `eco-edit`, `eco-grt` | the edits by query, new cells in free fill near their loads with every start cell locked, clock gates balanced on the tree, the wires of every net with other pins taken out and routed globally; timing on the global routes |
| route | `eco-route` | detailed routing, and the nets whose wires changed against the start |
| repair | `eco-repair` | setup and hold in mission mode, then hold in scan shift, on extracted wires; only new cells change, and only touched or rerouted nets take buffers |
| fill | `eco-fill` | fill back into the gaps, and the router's last violation count |
| final | `eco-final`, `eco-gds` | the stock final report and GDS merge: final/OUTLINE.def, .v, .spef and .gds |
| report | `eco-report`, `eco-layout` | cells added, removed, resized and moved, nets rerouted, timing by mode and corner against the start's; it fails on a moved start cell, an unlisted resize, a router violation or a negative slack |

Start cells that repair may resize are listed in `ECO_RESIZE` (none by
default). The new scan flops lengthen their chains by what the ECO chain
table gives, which the floorplan check adds to the pin table's lengths
(`make eco-check-floorplan`).
