# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port. A
programmable minimum area (MIN_AREA) keeps dust and single-pixel specks out
of the record stream. It is hardened as one flat block in ASAP7 at 1.08 GHz,
with 21 SRAM macros, in two outlines: `pqi`, and `pqi_rev2`, whose east edge
is moved 21.3 um west.

<img src="doc/images/pqi_final.png" alt="routed pqi" height="250"> <img src="doc/images/pqi_rev2_final.png" alt="routed pqi_rev2" height="250">

The routed blocks of release 2.0 (`make final-picture` in the release
checkout of 5cc7d07), `pqi` on the left and `pqi_rev2` on the right: four
columns of line-buffer macros under the north edge, the filters and the
register block in the centre channel, and the blob extractor with its five
small macros in the south band. The 31 clusters of spare cells are too
small to show at this scale.

## Status

**Release 2.0 is commit 5cc7d07.** The chip's next tape-out takes new base
layers, so both outlines were laid out afresh from the RTL of the second
freeze, which holds MIN_AREA, with the ID's revision from kept tie cells
and 1,035 spare cells in the base layers for later changes in metal alone
(specification, sections Revision and Spare cells). From a clean checkout
of 5cc7d07 with an empty build folder, `make signoff` of each outline
(layout to GDS, the floorplan checks with the spare table, the power
sources, the whole recorded sign-off run, every own check and its
self-test), `make views` with its self-test for both, `make
views-insertion` and the release runs ran one sign-off run at a time (run
records "Release 2.0, pqi" and "Release 2.0, pqi_rev2").

**Both outlines are signed off.** The whole run and the release run of
`pqi` and of `pqi_rev2` end in SIGNOFF PASS, every own check and its
self-test passes on both, and the hand-off views are written and read back,
each LEF with the pins and size of release 1.1's. `make views-insertion`
finds both outlines' models within 12.7 ps of each other in clock
insertion. With ideal drivers every input meets hold at FF, so the chip no
longer needs a BUFx2 in front of the inputs (integration notes, section
Input hold). The sign-off list of open items (signoff/pending) is empty,
and `git diff 256adba 5cc7d07 -- rtl tb tests/cases` shows only the
revision wrapper and its testbench.

A metal-only change was tried on a copy of the `pqi` layout: a new 8-bit
register with its compare and a new revision went in on 108 spare cells,
with no cell added, removed, moved or resized (run record "The frame mark,
a metal-only trial"). The trial is not part of the release.

What the sign-off of release 2.0 does not cover:

- The SRAM macros have typical-only timing views and a power figure from the
  specification with no activity behind it, so slack through them, the
  power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
- The equivalence of the RTL and the routed netlist rests on random
  simulation for 1,507 (`pqi`) of 40,363 and 1,503 (`pqi_rev2`) of 40,348 compare points, and it is
  proved with `scan_en` low and the scan outputs not compared. The chains
  are checked by the own scan shift simulation.
- At a release only the design's own bench counts, and three mutants
  survive it, as in release 1.2. The `clears` run of the second bench kills
  one, and the design review (section Mutant survivors) records why the
  logic of the other two is kept.
- The IR drop assumes the chip's M8 straps of the integration notes
  (section Power).
- The metal-only trial ran on `pqi` alone, with the trial level's frozen,
  structure, equivalence, RTL and slack checks, not a whole run.

The history of releases 1.0 to 1.2, with each release's commit, changes,
figures and runs, is in "Print-defect scoring unit: release history".
Release 1.2 (5a7c51d) is rebuilt from its own commit (section Rebuilding
release 1.2 below).

## Targets

Every figure is release 2.0's, from the clean checkout of 5cc7d07: the
whole sign-off run of each outline, and the own checks, views and release
run of the same build. Figures are at SS, 0.63 V, 100 C unless stated.

| target | limit | `pqi` | `pqi_rev2` | run |
| --- | --- | --- | --- | --- |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +52.6 ps worst slack (TT +180.8, FF +236.6) | +43.1 ps (TT +165.0, FF +225.2) | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +11.1 ps | +12.2 ps (scan shift; +13.3 ps in mission mode) | whole sign-off, slack |
| input hold, ideal drivers | at FF, every timed input | +19.7 ps (`ref_data[19]`) | +19.9 ps (`axil_wdata[5]`) | `make input-hold` |
| scan shift and capture | 10 ns, 3 ns budgets | setup +3,295 ps, hold +33.8 ps at SS | setup +3,254 ps, hold +27.6 ps at SS | whole sign-off, slack |
| max slew and load | 320 ps, 23.04 fF | 229.1 ps, 10.94 fF | 223.5 ps, 11.89 fF | whole sign-off, electrical |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 52.4 ps (`rec_tready`) | met; 19.9 ps (`rec_tready`) | whole sign-off (sdc, slack, clocks), views |
| port register spread | 5% of the period (46.3 ps) | `clk` 11.2 ps, `axil_clk` 4.9 ps | `clk` 9.2 ps, `axil_clk` 4.8 ps | `make clock-skew` |
| clock insertion, mean | 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines | `clk` 453.2 and 276.2 ps, `axil_clk` 467.6 and 283.8 ps (SS and FF) | `clk` 456.3 and 277.1 ps, `axil_clk` 462.1 and 279.9 ps | whole sign-off, goals |
| clock-path slew | 60 ps at every corner and mode | 47.7 / 41.6 / 38.7 ps at SS / TT / FF, both modes | 48.4 / 39.2 / 36.2 ps, both modes | `make clock-slew` |
| scan-enable tree | 320 ps slew | 138.9 / 99.9 / 82.4 ps at SS / TT / FF | 151.5 / 106.5 / 91.7 ps | `make scan-enable` |
| throughput | 1 pixel per cycle | 1.0 (workload run) | 1.0 | whole sign-off, bench |
| cells | about 52,000 | 55,676 synthesized; 71,637 placed | 55,676; 71,527 placed | whole sign-off, size |
| SRAM macros | 21 | 21 | 21 | whole sign-off, macros |
| SLVT share | at most 32% of the functional cells | 12.52% (12.33% with the spares) | 14.36% (14.16% with the spares) | `make vt-share` |
| spare cells | about 2% of the cell area, none in the east strip | 1,035 cells with 136 flip-flops in 31 clusters, 136.8 um2 (1.65% of the synthesized cell area) | the same cells at the same places | floorplan check with the spare table |
| outline and pins | release 1.1's, frozen | die 209.196 x 738.990 um; LEF pins and size equal release 1.1's | die 187.920 x 738.990 um; the same | floorplan check; `make views` |
| static IR drop | 3% per rail; the block 1.5% | VDD 0.78%, VSS 0.74% (estimate) | VDD 0.84%, VSS 0.58% (estimate) | whole sign-off, ir and goals |
| power | | 61.6 mW, workload run at TT (estimate) | 61.7 mW (estimate) | whole sign-off, power |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | clean; clean | whole sign-off, drc and lvs |
| scan | 16 chains, balanced per domain, one map for both outlines | 8 x 847 and 7 x 846 (`clk`), 1 x 409 (`axil_clk`, chain 7), spares included; 975 shift cycles | the same | floorplan check, `make scan-shift` |
| coverage | 90% of lines and branches | 99.7% and 98.2% (design's bench, release run); 98.7% of branches with every run | the same | release run and whole sign-off, coverage |
| mutants | 85% of all, 70% in control | 93.3% and 95.0% (design's bench, release run); 96.7% and 95.0% with every run | the same | release run and whole sign-off, mutants |

## Build

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout
and Python 3 with numpy. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each one runs are listed in tools/
(its document "Tools", sections Steps and Versions).

| command | what it does |
| --- | --- |
| `make ci` | the test command, which CI runs through .ci/run: the model's cases, the macro Liberty and its self-test, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, the floorplan check and its bad case, and the four-state run |
| `make sim`, `make fourstate` | every testbench run in the simulator (`RUN=name` for one); the `gaps` run in four states from power-up |
| `make revision-test` | the revision wrapper's own testbench |
| `make synth`, `make equiv` | synthesis; the equivalence check of `NETLIST` (the synthesized netlist by default) with the RTL |
| `make early` | sign-off's early check on the synthesized netlist (`EARLY=` names a DEF) |
| `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the layout stage by stage: floorplan, placement and scan stitching, clock tree, global route, detailed routing with the post-route repair, fill and the final DEF and netlist, GDS |
| `make spare-table` | the spare table flow/spares.csv from a floorplan of `pqi` (specification, section Spare cells) |
| `make check-floorplan`, `make check-floorplan-case` | the floorplan check on the placed layout (`FLOORPLAN_STAGE=final` for the final one, with the clock tree); and the check failing on each bad floorplan |
| `make signoff` | the layout to GDS, the floorplan check on the placed and the final DEF with its bad cases, the power-source check, the whole recorded sign-off run, every own check and their self-test |
| `make checks`, `make checks-selftest` | the own checks on the final layout with the whole run's parasitics: scan shift, clock-path slew, skew and insertion delay, the scan-enable tree, SLVT share, input hold with ideal drivers; and each of them failing on a bad input |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views (GDS, LEF, Liberty models per mode and corner, netlists, SPEF, SDC), each read back; the read-back alone; and each read-back failing on a bad view |
| `make views-insertion`, `make views-insertion-selftest` | both outlines' timing models compared for clock insertion at SS and FF (after `make views` of each); and the comparison failing on a late model |
| `make input-hold`, `make clock-driver` | input hold at FF with ideal port drivers, which every timed input must meet (also part of `make checks`); a report of the clock ports' BUFx2 delay at SS and FF |
| `make macro-libs`, `make macro-libs-selftest` | the SRAM Liberty that the sign-off reads, without the macros' own power, compared with the kit's timing; and the comparison failing on bad copies |
| `make power-sources`, `make check-power-sources` | the IR-drop sources from the final DEF's straps; and their comparison with the committed file |
| `make place-picture`, `make final-picture`, `make congestion-picture`, `make place-congestion` | pictures of the placed and routed layout and of a global route's congestion; a congestion report of the placement |
| `make eco-sources`, `make eco-sim`, `make eco-synth`, `make eco-patch`, `make eco-patch-check` with `ECO_NAME=NAME` | a change kept as patches in eco/NAME/: the changed copies under build/eco/NAME/src, their testbench runs, their synthesis, the edit list against the release layout and its proof |
| `make eco-layout`, `make eco-selftest`, `make eco-check-floorplan`, `make eco-check-floorplan-case`, `make eco-paths` with `ECO_NAME=NAME` | the ECO engine on the routed database, one target per step, in metal-only mode where eco/NAME/change.mk sets `ECO_MODE = metal` (run record "The frame mark, a metal-only trial"); its checks failing on bad inputs; the floorplan check with the list of used spares; the worst paths through the ECO's cells |
| `make clean`, `make clean-layout` | remove the build of `pqi`; remove one outline's floorplan and placement |
| `OUTLINE=pqi_rev2` | any of the above for the second outline |

Build results go to build/, which is never committed.

### Rebuilding release 1.2

Release 1.2 is rebuilt from its own commit, whose ECO targets, patches and
sign-off levels are no longer on main. The README of that commit
(`git show 5a7c51d:README.md`) describes its targets. In a clean checkout
with an empty build folder, one sign-off run at a time:

```
git clone REPOSITORY pqi-1.2 && cd pqi-1.2 && git checkout 5a7c51d
make signoff
make signoff OUTLINE=pqi_rev2
make views && make eco-views && make input-hold
make views OUTLINE=pqi_rev2 && make eco-views OUTLINE=pqi_rev2 && make input-hold OUTLINE=pqi_rev2
make eco-views-insertion
signoff run signoff/pqi_eco.toml --release -j 8 --out build/signoff/pqi_eco-release
signoff run signoff/pqi_rev2_eco.toml --release -j 8 --out build/signoff/pqi_rev2_eco-release
```

Each `make signoff` runs the ECO level's whole run with its own checks and
then release 1.1's whole run with its own checks. Ask for the ECO layout
only through `make signoff` on that commit. An ECO target asked for alone
in an empty build stops there for want of a rule for the release netlist,
which 2b98904 added after the release. The whole runs write
runs/signoff.csv, which should come out equal to the committed file, and the
release runs compare their figures with it. The lock holds the limits
alone, which are unchanged since 5a7c51d, so the rebuild is checked against
the same lock as main.

## Documents

The documents in doc/ are the specification (function, pipeline,
floorplan, scan, revision, sizes and margins, RTL freeze), the interface
(ports, registers, where requests meet), the integration notes (the
hand-off note for both outlines), the verification plan, the design review
and the release history. runs/ holds the run table and the run records.
