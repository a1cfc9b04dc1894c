# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port. A
programmable minimum area (MIN_AREA) keeps dust and single-pixel specks out
of the record stream, and from revision 3 each record carries a sequence
number and a loss flag. It is hardened as one flat block in ASAP7 at
1.08 GHz, with 21 SRAM macros, in two outlines: `pqi`, and `pqi_rev2`, whose
east edge is moved 21.3 um west.

<img src="doc/images/pqi_2.1_final.png" alt="routed pqi with the record sequence change" height="250">

`pqi` with the record sequence change (`make eco-picture
ECO_NAME=record_sequence` in the working build of bcdaecf, whose ECO DEF is
byte for byte release 2.1's): four columns of
line-buffer macros under the north edge, the filters and the register block
in the centre channel, and the blob extractor and record FIFO in the south
band. The 66 spare cells that the change took lie in the south band and the
lower centre channel, too small to show at this scale.

## Status

**Release 2.1 (e0ea1a5) is the signed-off release of both outlines.** It
puts the record sequence number (eco/record_sequence/, revision 3, ID
0x5051_4903) into the release 2.0 layouts of both outlines in metal alone,
on spare cells, with no cell added, removed, moved or resized
(specification, section Record sequence). The levels `pqi_eco` and
`pqi_rev2_eco` hold base layers, pins and outline to the release 2.0
layouts that make rebuilds from the same commit. In a clean checkout of
e0ea1a5 with an empty build folder, `make signoff` of each outline ended
with every step passed: the whole runs of `pqi` and `pqi_rev2` (SIGNOFF
PASS, 28 passed, figures equal to release 2.0's) and of `pqi_eco` and
`pqi_rev2_eco` (SIGNOFF PASS, 29 passed, frozen counting no cell added,
removed, moved or resized), with every own check and its self-test; the
views of both ECO layouts and their self-tests, the insertion comparison
of both ECO models, and the release runs of `pqi_eco` and `pqi_rev2_eco`
(SIGNOFF PASS, 30 passed) followed in the same folder (run records
"Release 2.1, pqi" and "Release 2.1, pqi_rev2"). The base layouts' final
DEFs are byte for byte the release 2.0 checkout's, and the ECO layouts'
those of the working build that developed the change. `git diff 5cc7d07
e0ea1a5 -- rtl tb tests/cases` is empty.

**Release 2.0 (5cc7d07) is the release before.** Its
targets, figures and what its sign-off does not cover are in "Print-defect
scoring unit: release history", section Release 2.0, and it is rebuilt from
its own commit (below).

What the sign-off of the release 2.1 layouts does not cover:

- The SRAM macros have typical-only timing views and a power figure from the
  specification with no activity behind it, so slack through them, the
  power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
- Sign-off's RTL comparison leaves to random cycles the registers whose
  proofs run out of time: 807 of 40,354 compare points in `pqi_eco`
  and 799 of 40,342 in `pqi_rev2_eco`, nearly all bits of the filters' and the
  score's multipliers, at sixteen times the usual budgets (1,510 at the
  usual ones). Sign-off's equiv check proves every point of each ECO
  netlist against the change's synthesis. The open points
  are covered by other proofs: the equivalence tool proves both final
  netlists of release 2.0 equal to the RTL, and the change's synthesis
  equal to its patched RTL, which sign-off's equiv proves equal to each
  ECO netlist. A direct proof of an ECO netlist against the patched RTL
  ended with no answer (run record "Equivalence proved in full"). All are
  proved with `scan_en` low and the scan outputs not compared. The chains
  are checked by the own scan shift simulation.
- At a release only the design's own bench counts. In the ECO levels the
  change's `sequence` run takes the place of the second random seed, which
  moves to the extra bench, since the bench holds twelve runs. Three mutants
  survive the design's bench (two of the 30, one of the 20 in control
  logic), as in release 2.0 (design review, section Mutant survivors).
- The IR drop assumes the chip's M8 straps of the integration notes
  (section Power).
- Scan patterns must be generated again for the changed logic; the chains,
  their lengths and the 975 shift cycles are those of release 2.0.
- The metal-only trial of release 2.0 (record "The frame mark, a metal-only
  trial") is rebuilt from 080703f, the last commit that holds its change and
  level.

## Targets

Figures are from the release checkout of e0ea1a5: the whole sign-off runs
of `pqi_eco` and `pqi_rev2_eco` in `make signoff` of each outline, and the
own checks, ECO reports, views and `make eco-paths` of the same build (run
records "Release 2.1, pqi" and "Release 2.1, pqi_rev2"). The release runs
gave the same figures. Figures are at SS, 0.63 V, 100 C unless stated.

| target | limit | `pqi_eco` | `pqi_rev2_eco` | run |
| --- | --- | --- | --- | --- |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +37.1 ps worst slack (TT +180.5, FF +236.3); release 2.0 +52.6 | +42.9 ps (TT +164.9, FF +225.0); release 2.0 +43.1 | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +11.1 ps | +12.2 ps (scan shift; +13.3 ps in mission mode) | whole sign-off, slack |
| paths through the used spares | as any path | setup +37.1 ps, hold +17.7 ps | setup +177.4 ps, hold +20.8 ps | `make eco-paths` |
| frozen base layers | no cell added, removed, moved or resized; pins and outline of release 2.0 | 0, 0, 0, 0; 93 nets rerouted | 0, 0, 0, 0; 93 nets rerouted | whole sign-off, frozen |
| spare cells used | spares only; hold buffers from spares | 66 (8 flip-flops) in 8 clusters, 0 hold buffers | 66 (8 flip-flops) in 8 clusters, 0 hold buffers | ECO report |
| input hold, ideal drivers | at FF, every timed input | +19.4 ps (`ref_data[19]`) | +19.8 ps (`scan_in[5]`) | `make input-hold` |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 52.4 ps (`rec_tready`) | met; 20.3 ps (`rec_tready`) | whole sign-off (sdc, slack, clocks), views |
| clock insertion, mean | 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines | `clk` 453.2 and 276.2 ps, `axil_clk` 467.6 and 283.8 ps (SS and FF) | `clk` 456.4 and 277.2 ps, `axil_clk` 462.1 and 279.9 ps | whole sign-off, goals; `make views-insertion` |
| clock-path slew | 60 ps at every corner and mode | 47.7 / 41.6 / 38.7 ps at SS / TT / FF, both modes | 48.4 / 39.2 / 36.2 ps, both modes | `make clock-slew` |
| scan-enable tree | 320 ps slew | 138.9 / 99.9 / 82.4 ps at SS / TT / FF | 151.5 / 106.5 / 91.7 ps | `make scan-enable` |
| scan | 16 chains of release 2.0 | 13,107 flip-flops with the used spares, 975 shift cycles | the same | `make scan-shift` |
| SLVT share | at most 32% of the functional cells | 12.52% | 14.36% | `make vt-share` |
| static IR drop | 3% per rail; the block 1.5% | VDD 0.78%, VSS 0.74% (estimate) | VDD 0.84%, VSS 0.58% (estimate) | whole sign-off, ir and goals |
| power | | 61.6 mW, workload run at TT (estimate) | 61.7 mW (estimate) | whole sign-off, power |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | clean; clean | whole sign-off, drc and lvs |
| outline and pins | release 1.1's | LEF pins and size equal release 1.1's | the same | `make views` |
| equivalence | every point proved | equiv: every point; rtl: 807 of 40,354 on random cycles | equiv: every point; rtl: 799 of 40,342 | whole sign-off, equiv and rtl |
| coverage | 90% of lines and branches | 99.7% and 98.3% (design's bench) | the same | whole sign-off, coverage |
| mutants | 85% of all, 70% in control | 93.3% and 95.0% (design's bench); 96.7% and 95.0% with every run | the same | whole sign-off, mutants |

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
| `make signoff` | the layout to GDS, the floorplan check on the placed and the final DEF with its bad cases, the power-source check, the whole recorded sign-off run, every own check and their self-test; then `make signoff-eco`: the release's change (`RELEASE_ECO`, record_sequence) in metal on that layout with its simulation self-test, patch proof, spare supply, floorplan checks and ECO self-test, the whole recorded run of its level and every own check on its layout |
| `make checks`, `make checks-selftest` | the own checks on the final layout with the whole run's parasitics: scan shift, clock-path slew, skew and insertion delay, the scan-enable tree, SLVT share, input hold with ideal drivers; and each of them failing on a bad input |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views (GDS, LEF, Liberty models per mode and corner, netlists, SPEF, SDC), each read back; the read-back alone; and each read-back failing on a bad view (`VIEWS_BUILD=build/OUTLINE_record_sequence` for the ECO layout) |
| `make views-insertion`, `make views-insertion-selftest` | both outlines' timing models compared for clock insertion at SS and FF (after `make views` of each; `INSERTION_SUFFIX=_record_sequence` for the ECO models); and the comparison failing on a late model |
| `make input-hold`, `make clock-driver` | input hold at FF with ideal port drivers, which every timed input must meet (also part of `make checks`); a report of the clock ports' BUFx2 delay at SS and FF |
| `make macro-libs`, `make macro-libs-selftest` | the SRAM Liberty that the sign-off reads, without the macros' own power, compared with the kit's timing; and the comparison failing on bad copies |
| `make power-sources`, `make check-power-sources` | the IR-drop sources from the final DEF's straps; and their comparison with the committed file |
| `make place-picture`, `make final-picture`, `make congestion-picture`, `make place-congestion` | pictures of the placed and routed layout and of a global route's congestion; a congestion report of the placement |
| `make eco-sources`, `make eco-sim`, `make eco-sim-selftest`, `make eco-synth`, `make eco-equiv`, `make eco-patch`, `make eco-patch-check`, `make eco-supply` with `ECO_NAME=NAME` | a change kept as patches in eco/NAME/: the changed copies under build/eco/NAME/src, their testbench runs, the bench failing on wrong designs, their synthesis and its proof against the patched RTL, the edit list against the release layout and its proof, the need by spare master against the spares near the record FIFO |
| `make eco-layout`, `make eco-selftest`, `make eco-check-floorplan`, `make eco-check-floorplan-case`, `make eco-paths` with `ECO_NAME=NAME` | the ECO engine on the routed database, one target per step, in metal-only mode where eco/NAME/change.mk sets `ECO_MODE = metal`; its checks failing on bad inputs; the floorplan check with the list of used spares, and its bad cases; the worst paths through the ECO's cells |
| `make clean`, `make clean-layout` | remove the build of `pqi`; remove one outline's floorplan and placement |
| `OUTLINE=pqi_rev2` | any of the above for the second outline |

Build results go to build/, which is never committed.

### Building release 2.1

Release 2.1 is commit e0ea1a5. In a clean checkout of it with an empty
build folder, one sign-off run at a time, `make signoff` of each outline
builds the release 2.0 layout and the ECO on it, and runs the whole sign-off of both levels with their own checks. Each
whole run first takes the build folder's sign-off slot
(scripts/signoff_slot.sh), so the two outlines' `make signoff` may go side
by side; the release runs are started by hand once the whole runs have
ended:

```
git clone REPOSITORY pqi-2.1 && cd pqi-2.1 && git checkout e0ea1a5
make signoff
make signoff OUTLINE=pqi_rev2
make views views-selftest VIEWS_BUILD=build/pqi_record_sequence
make views views-selftest VIEWS_BUILD=build/pqi_rev2_record_sequence OUTLINE=pqi_rev2
make views-insertion INSERTION_SUFFIX=_record_sequence
signoff run signoff/pqi_eco.toml --release -j 8 --out build/signoff/pqi_eco-release
signoff run signoff/pqi_rev2_eco.toml --release -j 8 --out build/signoff/pqi_rev2_eco-release
```

At e0ea1a5 two makes that start in the same second in one build folder
can stop on a stamp's temporary file (seen once in the release build, on
a step built ahead of `make signoff`); start the second outline's `make
signoff` a few seconds after the first. Later commits give each stamp
writer a file of its own.

### Rebuilding release 2.0

Release 2.0 is rebuilt from its own commit, in a clean checkout with an
empty build folder, one sign-off run at a time:

```
git clone REPOSITORY pqi-2.0 && cd pqi-2.0 && git checkout 5cc7d07
make signoff
make signoff OUTLINE=pqi_rev2
make views views-selftest && make views views-selftest OUTLINE=pqi_rev2
make views-insertion views-insertion-selftest
signoff run signoff/pqi.toml --release -j 8 --out build/signoff/pqi-release
signoff run signoff/pqi_rev2.toml --release -j 8 --out build/signoff/pqi_rev2-release
```

The metal-only trial of release 2.0 (record "The frame mark, a metal-only
trial") is rebuilt from 080703f, the last commit that holds its change
(eco/frame_mark/) and its level (signoff/pqi_trial.toml), with the
commands of that record after the two `make signoff`.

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
