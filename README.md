# redcurrant-pqi

The print-defect scoring unit of a web-press inspection ASIC. It compares one
4,096-column camera segment with the expected image, one pixel per core cycle,
filters the colour difference with a contrast-sensitivity kernel, and reports
each visible defect as a 128-bit blob record on an AXI4-Stream port, with a
programmable minimum area, a sequence number and a loss flag. It is hardened
in ASAP7 at 1.08 GHz as flat blocks at three levels: the nine-tap unit in
two outlines, `pqi` (21 SRAM macros) and `pqi_rev2`, whose east edge is
moved 21.3 um west, and the seven-tap derivative `pqi7` (17 macros) in an
outline of its own, built from the same RTL.

<img src="doc/images/pqi7_final.png" alt="routed pqi7" height="250">

`pqi7` routed (`make final-picture OUTLINE=pqi7` in the working build of
e571e7f): the line buffer in four columns of three under the north edge,
the filters and the register block in the centre channel, and the blob
extractor in the tall south band, with the run lists over the feature table
and the record FIFO at the east end beside the record pins.

## Status

**Release 2.1 (e0ea1a5) is the signed-off release of both nine-tap
outlines.** Its figures and what its sign-off does not cover are in
"Print-defect scoring unit: release history", section Release 2.1. It is
rebuilt from its own commit (below).

Main holds release 3.0 on its way, which is not signed off yet:

- Revision 3 is folded into the RTL as revision 4 (ID 0x5051_4904), the
  third RTL freeze (specification, section RTL freeze). The ECO levels of
  release 2.1 and their change left main; the ECO engine keeps a change of
  its own, eco/identity/, on which its self-tests run against main's `pqi`
  layout (run record "The ECO engine on an empty change").
- `pqi` and `pqi_rev2` get new base layers with the corrected spare table
  and the chains cut again from the folded netlist (fifteen `clk` chains of
  846 and `axil_clk` 409, 846 shift cycles to load a pattern).
- `pqi7` (ID 0x5051_3701) has its own outline (die 184.896 x 651.510 um at
  43% over its first synthesis), pin table, spare table and bench (the same
  twelve runs on its own cases), run records "First synthesis of pqi7 and
  its outline", "The floorplan of pqi7, judged at placement and global
  route" and "Closing pqi7".
- The release candidate 740a5eb, in a clean checkout with an empty build
  folder, gave SIGNOFF PASS (28 passed) in the whole runs of all three
  levels, with every own check, the equivalence proof of each final netlist
  and the views. One step failed: the floorplan check of `pqi_rev2` found 4
  of the 8 `axil_clk` spare flip-flops that it wants within 30 um of the
  register block (run record "Release 3.0 candidate"). Commit 7c47b26 holds
  the register block in a placement fence around its spare clusters, and
  the check then passes in every level of the working build. Release 3.0 is
  to be built from a commit that holds the fence, with its release runs.

## Targets

Figures are from the release candidate, a clean checkout of 740a5eb with
an empty build folder, where `make signoff` ran each level's whole sign-off
run and its own checks, equivalence proof and views (run record "Release
3.0 candidate"). They are not yet the release's: the fence of 7c47b26
changes the placement of every level. Figures are at SS, 0.63 V, 100 C
unless stated. The release runs (`--release`) of release 3.0 are not run
yet.

| target | limit | `pqi` | `pqi_rev2` | `pqi7` | run |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 28 passed | PASS, 28 passed | whole sign-off |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +41.4 ps (TT +157.1, FF +220.0) | +42.6 ps (TT +162.3, FF +225.0) | +32.0 ps (TT +153.6, FF +218.7) | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +13.9 ps | +13.0 ps | +13.6 ps | whole sign-off, slack |
| input hold, ideal drivers | at FF, every timed input | +18.1 ps (`axil_wdata[16]`) | +22.6 ps (`cam_data[4]`) | +23.3 ps (`cam_data[31]`) | `make input-hold` |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 15.9 ps (`rec_tready`) | met | met; 7.9 ps (`rec_tready`) | whole sign-off (sdc, slack, clocks), views |
| clock insertion, mean at SS and FF | nine taps: 460 and 275 ps within 15 ps; `pqi7`: its own | `clk` 455.4 and 274.5 ps, `axil_clk` 456.2 and 274.3 ps | `clk` 458.7 and 274.0 ps, `axil_clk` 460.3 and 277.0 ps | `clk` 463.7 and 279.1 ps, `axil_clk` 468.5 and 283.5 ps | whole sign-off, goals and figures |
| port register spread | 46.3 ps (5% of the period) | 12.6 ps `clk`, 2.7 ps `axil_clk` at SS | 19.1 and 9.6 ps | 8.8 and 2.5 ps | `make clock-skew` |
| clock-path slew | 60 ps at every corner and mode | 45.7 / 39.4 / 36.5 ps at SS / TT / FF | 46.6 / 36.4 / 32.2 ps | 48.8 / 42.7 / 39.8 ps | `make clock-slew` |
| scan-enable tree | 320 ps slew | 164.0 / 124.6 / 107.5 ps | 162.2 / 140.8 / 132.8 ps | 142.9 / 109.8 / 99.1 ps | `make scan-enable` |
| scan | 16 chains, balanced within each domain | 13,099 flip-flops (15 of 846 on `clk`, 409 on `axil_clk`), 846 shift cycles to load a pattern | the same | 11,787 (14 of 761 and one of 760, 373), 761 shift cycles | `make scan-shift`, floorplan check |
| SLVT share | at most 32% of the functional cells | 14.12% | 8.24% | 14.83% | `make vt-share` |
| static IR drop | 3% per rail; the block 1.5% | VDD 1.37%, VSS 0.85% (estimate) | VDD 1.22%, VSS 0.70% (estimate) | VDD 1.12%, VSS 1.00% (estimate) | whole sign-off, ir and goals |
| power | | 61.5 mW, workload run at TT (estimate) | 60.8 mW (estimate) | 51.1 mW (estimate) | whole sign-off, power |
| cells | at most 104,000 (`pqi7` 100,000) | 55,876 synthesized, 71,587 placed | 55,876, 71,143 | 50,105, 62,777 | whole sign-off, size |
| die area | 154,600 um2 (`pqi_rev2` 138,900, `pqi7` 121,500) | 154,594 um2, 209.196 x 738.990 um | 138,871 um2, 187.920 x 738.990 um | 120,462 um2, 184.896 x 651.510 um | whole sign-off, goals |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | the same | the same | whole sign-off, drc and lvs |
| outline and pins | nine taps: release 1.1's; `pqi7`: its pin table | LEF pins and size equal release 1.1's | the same | LEF pins equal its first layout's | `make views` |
| equivalence | every point proved | final netlist equal to the RTL (equivalence tool); rtl check: 785 of 40,324 points on random cycles | equal; 790 of 40,331 | equal; 636 of 36,217 | `make equiv`, whole sign-off, rtl |
| coverage | 90% of lines and branches | 99.7% and 98.3% (design's bench) | the same | the same | whole sign-off, coverage |
| mutants | 85% of all, 70% in control | 93.3% and 95.0% (design's bench); 96.7% and 95.0% with every run | the same | the same | whole sign-off, mutants |

The rtl check's points on random cycles are, in every level, bits of the
product registers of the filters' and the score's multipliers, which
synthesis builds in another form than the RTL, and a few bits of the
filters' adder trees (`group_sum`, 5 in `pqi`, 6 in `pqi_rev2`, 3 in
`pqi7`). The equivalence tool proves each final netlist equal to its RTL,
with `scan_en` low and the scan outputs not compared; the chains are
checked by the own scan shift simulation.

What the sign-off does not cover:

- The SRAM macros have typical-only timing views and a power figure from the
  specification with no activity behind it, so slack through them, the
  power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
- The IR drop assumes the chip's M8 straps of the integration notes
  (section Power).
- Scan patterns must be generated again for both nine-tap outlines, whose
  chains are cut again (846 shift cycles to load a pattern instead of 847),
  and for `pqi7`.
- Three mutants survive the design's bench at both kernel lengths (two of
  the 30, one of the 20 in control logic), as in release 2.0 (design
  review, section Mutant survivors).

## Build

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout
and Python 3 with numpy. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each one runs are listed in tools/
(its document "Tools", sections Steps and Versions).

| command | what it does |
| --- | --- |
| `make ci` | the test command, which CI runs through .ci/run: the model's cases at both kernel lengths, the macro Liberty and its self-test, the revision wrapper's bench, the four-state run, then `pqi` and `pqi7` side by side with four threads each (sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, the floorplan check and its bad cases), and the early check of `pqi_rev2` on the synthesized netlist |
| `make sim`, `make fourstate` | every testbench run in the simulator (`RUN=name` for one, `LEVEL=pqi7` for the seven-tap bench); the `gaps` run in four states from power-up |
| `make revision-test` | the revision wrapper's own testbench |
| `make synth`, `make equiv` | synthesis; the equivalence check of `NETLIST` (the synthesized netlist by default) with the RTL |
| `make early` | sign-off's early check on the synthesized netlist (`EARLY=` names a DEF) |
| `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the layout stage by stage: floorplan, placement and scan stitching, clock tree, global route, detailed routing with the post-route repair, fill and the final DEF and netlist, GDS |
| `make spare-table` | the spare table of the level's base outline from a floorplan of its own: flow/spares.csv from `pqi`, flow/spares_pqi7.csv with `OUTLINE=pqi7` (specification, section Spare cells) |
| `make check-floorplan`, `make check-floorplan-case` | the floorplan check on the placed layout (`FLOORPLAN_STAGE=final` for the final one, with the clock tree); and the check failing on each bad floorplan |
| `make signoff` | every level in turn (`pqi`, `pqi_rev2`, `pqi7`), then the insertion comparison of the nine-tap timing models; for each level the layout to GDS, the floorplan check on the placed and the final DEF with its bad cases, the power-source check, for `pqi` the ECO engine's self-tests on its layout (`make eco-engine-check`), the whole recorded sign-off run, every own check and their self-test, and the views with their read-back and self-test; `OUTLINE=NAME` signs off one level |
| `make checks`, `make checks-selftest` | the own checks on the final layout with the whole run's parasitics: scan shift, clock-path slew, skew and insertion delay, the scan-enable tree, SLVT share, input hold with ideal drivers; and each of them failing on a bad input |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views (GDS, LEF, Liberty models per mode and corner, netlists, SPEF, SDC), each read back; the read-back alone; and each read-back failing on a bad view |
| `make views-insertion`, `make views-insertion-selftest` | both nine-tap outlines' timing models compared for clock insertion at SS and FF (after `make views` of each); and the comparison failing on a late model |
| `make input-hold`, `make clock-driver` | input hold at FF with ideal port drivers, which every timed input must meet (also part of `make checks`); a report of the clock ports' BUFx2 delay at SS and FF |
| `make macro-libs`, `make macro-libs-selftest` | the SRAM Liberty that the sign-off reads, without the macros' own power, compared with the kit's timing; and the comparison failing on bad copies |
| `make power-sources`, `make check-power-sources` | the IR-drop sources from the final DEF's straps; and their comparison with the committed file |
| `make place-picture`, `make final-picture`, `make congestion-picture`, `make place-congestion` | pictures of the placed and routed layout and of a global route's congestion; a congestion report of the placement |
| `make eco-sources`, `make eco-sim`, `make eco-sim-selftest`, `make eco-synth`, `make eco-equiv`, `make eco-patch`, `make eco-patch-check`, `make eco-supply` with `ECO_NAME=NAME` | a change kept as patches in eco/NAME/: the changed copies under build/eco/NAME/src, their testbench runs, the bench failing on wrong designs, their synthesis and its proof against the patched RTL, the edit list against the release layout and its proof, the need by spare master against the spares near the record FIFO |
| `make eco-engine-check`, and `make eco-layout`, `make eco-selftest`, `make eco-check-floorplan`, `make eco-check-floorplan-case`, `make eco-paths` with `ECO_NAME=NAME` | the engine's self-tests on the `pqi` layout with its own empty change (eco/identity/); the ECO engine on the routed database, one target per step, in metal-only mode where eco/NAME/change.mk sets `ECO_MODE = metal`; its checks failing on bad inputs; the floorplan check with the list of used spares, and its bad cases; the worst paths through the ECO's cells |
| `make clean`, `make clean-layout` | remove the build of `pqi`; remove one outline's floorplan and placement |
| `OUTLINE=pqi_rev2`, `OUTLINE=pqi7` | any of the above for the second nine-tap outline or the derivative |

Build results go to build/, which is never committed.

### Rebuilding releases 2.1, 2.0 and 1.2

Each older release is rebuilt from its own commit, in a clean checkout with
an empty build folder, one sign-off run at a time. Those commits predate
the seven-tap derivative's locked limits (signoff/pqi7.limits.toml), so the
lock check there fails until main's limits files are copied in first. The
copy adds that one file, since the other limits are unchanged since 1.2:

```
git clone REPOSITORY pqi-2.1 && cd pqi-2.1 && git checkout e0ea1a5
cp MAIN/signoff/*.limits.toml signoff/
make signoff
make signoff OUTLINE=pqi_rev2
make views views-selftest VIEWS_BUILD=build/pqi_record_sequence
make views views-selftest VIEWS_BUILD=build/pqi_rev2_record_sequence OUTLINE=pqi_rev2
make views-insertion INSERTION_SUFFIX=_record_sequence
signoff run signoff/pqi_eco.toml --release -j 8 --out build/signoff/pqi_eco-release
signoff run signoff/pqi_rev2_eco.toml --release -j 8 --out build/signoff/pqi_rev2_eco-release
```

At e0ea1a5 two makes that start in the same second in one build folder can
stop on a stamp's temporary file; start the second outline's `make signoff`
a few seconds after the first.

Release 2.0 (5cc7d07) takes the same copy and then `make signoff`, `make
signoff OUTLINE=pqi_rev2`, `make views views-selftest` of each outline,
`make views-insertion views-insertion-selftest` and the release runs of
`signoff/pqi.toml` and `signoff/pqi_rev2.toml`. Its metal-only trial
(record "The frame mark, a metal-only trial") is rebuilt from 080703f with
the commands of that record.

Release 1.2 (5a7c51d) takes the same copy and then `make signoff` and
`make signoff OUTLINE=pqi_rev2` (each runs the ECO level and then release
1.1's whole run), `make views && make eco-views && make input-hold` of each
outline, `make eco-views-insertion` and the release runs of
`signoff/pqi_eco.toml` and `signoff/pqi_rev2_eco.toml`. Its README (`git
show 5a7c51d:README.md`) gives its targets. Ask for its ECO layout only
through `make signoff` on that commit.

## Documents

The documents in doc/ are the specification (function, pipeline,
floorplan, scan, revision, sizes and margins, RTL freeze), the interface
(ports, registers, where requests meet), the integration notes (the
hand-off note for both outlines), the verification plan, the design review
and the release history. runs/ holds the run table and the run records.
