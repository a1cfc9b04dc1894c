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

<img src="doc/images/pqi_final.png" alt="routed pqi" height="250">
<img src="doc/images/pqi7_final.png" alt="routed pqi7" height="250">

`pqi` and `pqi7` routed, as `make final-picture` draws them in the build
of release 3.0 (commit 8289bc6; the pictures in doc/images are copies of
that build's output, and `pqi_rev2_final.png` beside them): the line
buffer in four columns under the north edge (four of four in `pqi`, four
of three in `pqi7`), the filters and the register block in the centre
channel, and the blob extractor in the south band, with the record FIFO at
the east end beside the record pins.

## Status

**Release 3.0 (commit 8289bc6) is signed off at all three levels.** In a
clean checkout of it with an empty build folder, `make signoff OUTLINE=LEVEL
SIGNOFF_RELEASE=1` gave, for `pqi`, `pqi_rev2` and `pqi7`, SIGNOFF PASS in
the recorded whole run (28 passed) and in the release run (29 passed), and
every own check, the equivalence proof of each final netlist and the views
passed; `make views-insertion` then passed at SS and FF (run record
"Release 3.0 builds"). Release 3.0 holds:

- revision 4 (ID 0x5051_4904; `pqi7` 0x5051_3701), the record sequence
  number in the RTL, and the third RTL freeze with its mends: the stream
  alignment runs on through `rst_n` alone, the reference compare takes a
  reference up to 127 frames or 32,767 rows behind as late and pairs at
  every row of any frame, a blob after a line of one or two pixels is
  reported whole, and the `clk` and `axil_clk` pins may be up to 15 ps apart
  either way (specification, sections Resets, Input stage and Clocks);
- new base layers of `pqi` and `pqi_rev2`, and the first layout of `pqi7`,
  with chains cut again (852 shift cycles to load a pattern in the nine-tap
  outlines, 767 in `pqi7`).

Release 2.1 (e0ea1a5) stays the release for chips built on release 2.x
layers; it is rebuilt from its own commit (below).

## Targets

Figures are from the release build of commit 8289bc6 named above (run
record "Release 3.0 builds", third build): the whole runs, the own checks of
each level's `make signoff` and the views. Figures are at SS, 0.63 V, 100 C
unless stated.

| target | limit | `pqi` | `pqi_rev2` | `pqi7` | run |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 28 passed; release run PASS, 29 | the same | the same | whole sign-off, release run |
| core clock, setup | 0.926 ns, 30 ps uncertainty, 5% OCV | +30.6 ps (TT +152.2, FF +218.3) | +50.8 ps (TT +165.1, FF +224.4) | +51.4 ps (TT +174.0, FF +235.1) | whole sign-off, slack |
| hold | 8 ps uncertainty, at FF | +13.4 ps | +11.0 ps | +12.6 ps | whole sign-off, slack |
| input hold, ideal drivers | at FF, every timed input | +20.9 ps (`ref_data[29]`) | +24.4 ps (`scan_in[5]`) | +18.0 ps (`scan_in[2]`) | `make input-hold` |
| port budgets | 330, 460 and 1,020 ps from the mean arrival | met; tightest model margin 3.0 ps (`rec_tready`) | met; 21.9 ps | met; 33.2 ps | whole sign-off (sdc, slack, clocks), views |
| pin skew between `clk` and `axil_clk` | 15 ps either way, timed as uncertainty | crossings: setup +173.3 ps at SS, hold +42.0 ps at FF | +162.3, +27.2 ps | +163.5, +22.5 ps | `make clock-skew` |
| clock insertion, mean at SS and FF | nine taps: 460 and 275 ps within 15 ps; `pqi7`: its own | `clk` 461.5 and 283.5 ps, `axil_clk` 474.0 and 282.2 ps | `clk` 458.5 and 279.2 ps, `axil_clk` 471.7 and 278.6 ps | `clk` 457.6 and 272.4 ps, `axil_clk` 469.5 and 279.3 ps | whole sign-off, goals and figures |
| clock insertion of the two nine-tap models | within 15 ps | clk max 4.7 ps apart at FF, 4.5 at SS; axil_clk 5.0 and 2.2 ps | | | `make views-insertion` |
| port register spread | 46.3 ps (5% of the period) | 14.9 ps `clk`, 3.7 ps `axil_clk` | 11.5 and 1.4 ps | 20.3 and 1.6 ps | `make clock-skew` |
| clock-path slew | 60 ps at every corner and mode | 52.1 / 45.8 / 42.8 ps at SS / TT / FF | 51.7 / 45.6 / 42.6 ps | 53.0 / 47.0 / 44.1 ps | `make clock-slew` |
| scan-enable tree | 320 ps slew | 170.1 / 137.4 / 125.4 ps | 203.9 / 164.1 / 148.5 ps | 141.9 / 109.2 / 98.6 ps | `make scan-enable` |
| scan | 16 chains, balanced within each domain | 13,181 flip-flops (7 of 852 and 8 of 851 on `clk`, 409 on `axil_clk`), 852 shift cycles to load a pattern | the same | 11,869 (6 of 767 and 9 of 766, 373), 767 shift cycles | `make scan-shift`, floorplan check |
| SLVT share | at most 32% of the functional cells | 8.81% | 14.65% | 12.63% | `make vt-share` |
| static IR drop | 3% per rail; the block 1.5% | VDD 1.02%, VSS 0.63% (estimate) | VDD 0.94%, VSS 0.71% (estimate) | VDD 0.87%, VSS 0.73% (estimate) | whole sign-off, ir and goals |
| power | | 61.7 mW, workload run at TT (estimate) | 62.0 mW (estimate) | 51.2 mW (estimate) | whole sign-off, power |
| cells | at most 104,000 (`pqi7` 100,000) | 55,541 synthesized, 72,755 placed | 55,541, 72,488 | 50,236, 63,778 | whole sign-off, size |
| die area | 154,600 um2 (`pqi_rev2` 138,900, `pqi7` 121,500) | 154,594 um2, 209.196 x 738.990 um | 138,871 um2, 187.920 x 738.990 um | 120,462 um2, 184.896 x 651.510 um | whole sign-off, goals |
| DRC, LVS | no class beyond a stock block's | clean on the drawn windows; LVS clean (metal traced) | the same | the same | whole sign-off, drc and lvs |
| outline and pins | nine taps: release 1.1's; `pqi7`: its pin table | LEF pins and size equal release 1.1's | the same | LEF pins equal its first layout's | `make views` |
| equivalence | every point proved | final netlist equal to the RTL (equivalence tool); rtl check: 810 of 40,587 points on random cycles | equal; 804 of 40,574 | equal; 643 of 36,473 | `make equiv`, whole sign-off, rtl |
| coverage | 90% of lines and branches | 99.7% and 99.0% (design's bench) | the same | the same | whole sign-off, coverage |
| mutants | 85% of all, 70% in control | 93.3% and 95.0% (design's bench); 96.7% and 95.0% with every run | the same | the same | whole sign-off, mutants |

The rtl check's points on random cycles are, in every level, bits of the
product registers of the filters' and the score's multipliers, which
synthesis builds in another form than the RTL, and a few bits of the
filters' adder trees. The equivalence tool proves each final netlist equal
to its RTL, with `scan_en` low and the scan outputs not compared; the
chains are checked by the own scan shift simulation.

What the sign-off does not cover, and what is thin:

- The SRAM macros have typical-only timing views and a power figure from the
  specification with no activity behind it, so slack through them, the
  power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
- The IR drop assumes the chip's M8 straps of the integration notes
  (section Power).
- Scan patterns must be generated again for all three levels (852 shift
  cycles to load a pattern in the nine-tap outlines instead of 847, 767 in
  `pqi7`).
- Mutants survive the design's bench at both kernel lengths, two of the 30
  and one of the 20 in control logic; the runs name the reset value of bit
  21 of `cfg_weights` and `joined_now[2]` stuck at 0 in the run builder
  (design review, section Mutant survivors).
- `pqi`'s tightest port margin in its SS model is 3.0 ps at `rec_tready`
  (16.3 ps in the second build of run record "Release 3.0 builds"), and
  its setup at SS +30.6 ps, on the path from `rec_tready` to
  `u_recout.rec_tdata[23]`. Both are met. Read from the path reports of the release build's whole
  runs:
  that path carries five hold buffers of the layout's hold repair (171 ps
  at SS), where the worst `rec_tready` paths of `pqi_rev2` and `pqi7` carry
  four (122 and 128 ps), and `rec_tready` keeps +39.7 ps of hold at FF with
  an ideal driver. Not changed in release 3.0.
- At power-up both reset pins must be low together for at least 2
  `axil_clk` cycles; until they have been, the pairing of the two streams
  is undefined (specification, section Resets). No run covers it.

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
