# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port. A
programmable minimum area (MIN_AREA) keeps dust and single-pixel specks out
of the record stream. It is hardened as one flat block in ASAP7 at 1.08 GHz,
with 21 SRAM macros, in two outlines: `pqi`, and `pqi_rev2`, whose east edge
is moved 21.3 um west.

<img src="doc/images/pqi_final.png" alt="routed pqi" height="250">

The routed `pqi` of release 1.1, drawn by `make final-picture` at commit
dfc1fad: four columns of line-buffer macros under the north edge, the
filters and the register block in the centre channel, and the blob
extractor with its five small macros in the south band. Release 1.2 added
MIN_AREA's cells to this layout, removed the logic that the change left
dead, and kept every other cell in its place.

## Status

**Release 1.2 (commit 5a7c51d) is the signed-off release.** It added
MIN_AREA in all layers of release 1.1's routed layouts of both outlines. In
a clean checkout of 5a7c51d the whole runs of all four sign-off levels
(release 1.2's and release 1.1's, for both outlines) and the release runs
of release 1.2's two levels ended in SIGNOFF PASS. Every own check and its
self-test passed on all four layouts, the hand-off views were written and
read back, and the list of open items (signoff/pending) is empty (run
records "Release 1.2, pqi" and "Release 1.2, pqi_rev2").

**Release 2.0 is in progress and nothing of it is signed off.** The chip's
next tape-out takes new base layers, so both outlines are laid out afresh.
So far the RTL has had its second freeze (256adba), which makes MIN_AREA
part of the RTL, and the ID's revision comes from kept tie cells (7be88ed,
0ff2429). Still to come are spare cells in the base layers, a metal-only
mode of the ECO engine so that a later change can be made in metal alone,
input hold for an ideal driver, and the closure of both outlines. No layout
of the current RTL has been built or measured.

What the sign-off of release 1.2 does not cover:

- The SRAM macros have typical-only timing views and a power figure from the
  specification with no activity behind it, so slack through them, the
  power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
- The equivalence of the RTL and the routed netlist rests on random
  simulation for 1,490 (`pqi`) and 1,494 (`pqi_rev2`) of 40,316 compare
  points.
- At a release only the design's own bench counts, and three mutants
  survive it, none of them in the logic of MIN_AREA. The `clears` run of
  the second bench kills one, and the design review (section Mutant
  survivors) records why the logic of the other two is kept.
- With ideal drivers, inputs miss hold at FF by up to 2.2 ps (`pqi`) and
  3.6 ps (`pqi_rev2`), so the chip must drive every input through at least
  a BUFx2 (integration notes, section Port timing).
- The IR drop assumes the chip's M8 straps of the integration notes
  (section Power).

The history of releases 1.0 to 1.2, with each release's commit, changes,
figures and runs, is in "Print-defect scoring unit: release history".

## Targets

Every figure is release 1.2's, from commit 5a7c51d in a clean checkout: the
whole sign-off run of each outline's level, and the own checks, views and
release run of the same build (records "Release 1.2, pqi" and "Release 1.2,
pqi_rev2"). The columns are that commit's levels `pqi_eco` and
`pqi_rev2_eco`. Figures are at SS, 0.63 V, 100 C unless stated. Release 2.0
keeps the same limits.

| target | limit | `pqi` | `pqi_rev2` | run |
| --- | --- | --- | --- | --- |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +22.8 ps worst slack (TT +164.5, FF +222.5) | +59.8 ps (TT +181.3, FF +235.8) | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +13.4 ps | +13.0 ps | whole sign-off, slack |
| scan shift and capture | 10 ns, 3 ns budgets | setup +3,268 ps, hold +29.1 ps at SS | setup +3,272 ps, hold +33.5 ps at SS | whole sign-off, slack |
| max slew and load | 320 ps, 23.04 fF | 271.8 ps, 11.7 fF | 293.8 ps, 12.25 fF | whole sign-off, electrical |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 19.9 ps (`rec_tready`) | met; 31.9 ps (`rec_tvalid`) | whole sign-off (sdc, slack, clocks), views |
| port register spread | 5% of the period (46.3 ps) | `clk` 10.6 ps, `axil_clk` 3.2 ps | `clk` 15.1 ps, `axil_clk` 4.1 ps | `make clock-skew` |
| clock insertion, mean | 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines | `clk` 462.4 and 281.0 ps, `axil_clk` 461.6 and 270.5 ps (SS and FF); skew 21.3 and 9.3 ps at SS | `clk` 457.1 and 275.1 ps, `axil_clk` 470.1 and 285.8 ps; skew 30.8 and 13.9 ps | whole sign-off, goals; `make clock-skew` |
| clock-path slew | 60 ps at every corner and mode | 57.8 / 39.9 / 33.2 ps at SS / TT / FF, both modes | 55.8 / 38.5 / 33.6 ps, both modes | `make clock-slew` |
| scan-enable tree | 320 ps slew | 176.7 / 121.1 / 93.3 ps at SS / TT / FF | 160.7 / 124.7 / 110.8 ps | `make scan-enable` |
| throughput | 1 pixel per cycle | 1.0 (workload run) | 1.0 | whole sign-off, bench |
| cells | about 52,000 | 56,213 synthesized; 70,802 placed | 56,213; 71,374 placed | whole sign-off, size |
| SRAM macros | 21 | 21 | 21 | whole sign-off, macros |
| SLVT share | at most 32% | 11.8% routed | 14.7% routed | `make vt-share` |
| outline and pins | release 1.1's, frozen at hand-off | die 209.196 x 738.990 um, pins unchanged | die 187.920 x 738.990 um, pins unchanged | whole sign-off, frozen; floorplan check; LEF pin comparison |
| static IR drop | 3% per rail; the block 1.5% | VDD 0.92%, VSS 0.61% (estimate) | VDD 1.06%, VSS 0.55% (estimate) | whole sign-off, ir and goals |
| power | | 61.1 mW, workload run at TT (estimate) | 61.3 mW (estimate) | whole sign-off, power |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | clean; clean | whole sign-off, drc and lvs |
| scan | 16 chains, balanced per domain, one map for both outlines | 4 x 839 and 11 x 838 (`clk`), 1 x 397 (`axil_clk`, chain 7); 967 shift cycles | the same | floorplan check, `make scan-shift` |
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
| `make signoff` | the layout to GDS, the floorplan and power-source checks, the whole recorded sign-off run, every own check and their self-test |
| `make checks`, `make checks-selftest` | the own checks on the final layout with the whole run's parasitics: scan shift, clock-path slew, skew and insertion delay, the scan-enable tree, SLVT share; and each of them failing on a bad input |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views (GDS, LEF, Liberty models per mode and corner, netlists, SPEF, SDC), each read back; the read-back alone; and each read-back failing on a bad view |
| `make views-insertion`, `make views-insertion-selftest` | both outlines' timing models compared for clock insertion at SS and FF (after `make views` of each); and the comparison failing on a late model |
| `make input-hold`, `make clock-driver` | reports of input hold at FF with ideal port drivers, and of the clock ports' BUFx2 delay at SS and FF |
| `make macro-libs`, `make macro-libs-selftest` | the SRAM Liberty that the sign-off reads, without the macros' own power, compared with the kit's timing; and the comparison failing on bad copies |
| `make power-sources`, `make check-power-sources` | the IR-drop sources from the final DEF's straps; and their comparison with the committed file |
| `make place-picture`, `make final-picture`, `make congestion-picture`, `make place-congestion` | pictures of the placed and routed layout and of a global route's congestion; a congestion report of the placement |
| `make eco-layout ECO_EDITS=FILE`, `make eco-selftest`, `make eco-picture`, `make eco-paths` | the ECO engine on a routed database, one target per step (release history, section The functional ECO); its checks failing on bad inputs; its picture; the worst paths through its cells |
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
