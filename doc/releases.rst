Print-defect scoring unit: release history
==========================================

The print-defect scoring unit (``pqi``) is hardened as one flat ASAP7 block
at 1.08 GHz with 21 SRAM macros, in two outlines, ``pqi`` and ``pqi_rev2``.
Each release below covers both outlines, and release 3.0 the seven-tap
derivative ``pqi7`` as well. It was built from a clean
checkout of its commit with an empty build folder and signed off there by
whole runs and release runs of the sign-off command, one sign-off run at a
time. For each release this document keeps its commit, what it changed,
its figures with the run that made each, and what its sign-off did not
cover. Figures are at SS, 0.63 V, 100 C unless stated.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it brought
     - run records
   * - 1.0
     - 5a732c9
     - the first release of both outlines
     - "Release 1.0, pqi", "Release 1.0, pqi_rev2"
   * - 1.1
     - dfc1fad
     - the macros' power from the specification, the chip's share of the
       IR drop, one clock insertion for both outlines, one scan chain map
     - "Release 1.1, pqi", "Release 1.1, pqi_rev2"
   * - 1.2
     - 5a7c51d
     - MIN_AREA, as an all-layer functional ECO on release 1.1's routed
       layouts
     - "Release 1.2, pqi", "Release 1.2, pqi_rev2"
   * - 2.0
     - 5cc7d07
     - new base layers, with MIN_AREA in the RTL, the revision from kept
       tie cells, spare cells for metal-only changes and input hold for an
       ideal driver
     - "Release 2.0, pqi", "Release 2.0, pqi_rev2"
   * - 2.1
     - e0ea1a5
     - the record sequence number and loss flag (revision 3), as a
       metal-only ECO on spare cells of release 2.0's layouts
     - "Release 2.1, pqi", "Release 2.1, pqi_rev2"
   * - 3.0
     - 8289bc6
     - revision 4 in the RTL with the mends of the third freeze, new base
       layers of both nine-tap outlines, and the seven-tap derivative
       ``pqi7`` in an outline of its own
     - "Release 3.0 builds"

Release 3.0
-----------

Release 3.0 is commit 8289bc6. It was cloned once into an empty folder
with an empty build folder and built there on 28 December 2026 (8:38 to
12:08 UTC): synthesis, the three layouts, then ``make signoff
OUTLINE=LEVEL SIGNOFF_RELEASE=1`` for ``pqi``, ``pqi_rev2`` and ``pqi7``
and ``make views-insertion views-insertion-selftest``. Every level's
recorded whole run gave SIGNOFF PASS (28 passed) and its release run
SIGNOFF PASS (29 passed), and every own check, the equivalence proof of
each final netlist and the views passed. The whole run of ``pqi`` went
beside the release run of ``pqi_rev2``, so one sign-off run at a time did
not hold for that pair. The figures are in the README's table of targets
and in the run record "Release 3.0 builds" (third build), and the changes
for the chip in the integration notes, section Changes in release 3.0.
A power-up must hold both reset pins low together for at least 2
``axil_clk`` cycles, or the pairing of the two streams is undefined
(specification, section Resets).

What its sign-off does not cover: the macros' timing and power are
estimates from typical-only views and the specification's figure, the DRC
deck ran on the drawn windows and LVS traced metal only, the IR drop
assumes the chip's M8 straps, scan patterns must be generated again (852
shift cycles in the nine-tap outlines, 767 in ``pqi7``), and mutants
survive the design's bench (two of 30, one of 20 in control logic).

Release 2.1
-----------

Release 2.1 is commit e0ea1a5. It puts the record sequence number and the
loss flag (revision 3, ID 0x5051_4903) into the release 2.0 layouts of both
outlines in metal alone, on spare cells, with no cell added, removed, moved
or resized. The levels ``pqi_eco`` and ``pqi_rev2_eco`` held base layers,
pins and outline to the release 2.0 layouts that make rebuilt from the same
commit. In a clean checkout of e0ea1a5 with an empty build folder, ``make
signoff`` of each outline ended with every step passed: the whole runs of
``pqi`` and ``pqi_rev2`` (SIGNOFF PASS, 28 passed, figures equal to release
2.0's) and of ``pqi_eco`` and ``pqi_rev2_eco`` (SIGNOFF PASS, 29 passed),
with every own check and its self-test, the views of both ECO layouts, the
insertion comparison of both ECO models and the release runs of both ECO
levels (SIGNOFF PASS, 30 passed), run records "Release 2.1, pqi" and
"Release 2.1, pqi_rev2". The figures below are from that checkout: the
whole runs of ``pqi_eco`` and ``pqi_rev2_eco`` and the own checks, ECO
reports, views and ``make eco-paths`` of the same build.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``pqi_eco``
     - ``pqi_rev2_eco``
     - run
   * - core clock, setup
     - 0.926 ns, 30 ps uncertainty, 5% OCV
     - +37.1 ps worst slack (TT +180.5, FF +236.3); release 2.0 +52.6
     - +42.9 ps (TT +164.9, FF +225.0); release 2.0 +43.1
     - whole sign-off, slack
   * - hold
     - 8 ps uncertainty, at FF
     - +11.1 ps
     - +12.2 ps (scan shift; +13.3 ps in mission mode)
     - whole sign-off, slack
   * - paths through the used spares
     - as any path
     - setup +37.1 ps, hold +17.7 ps
     - setup +177.4 ps, hold +20.8 ps
     - ``make eco-paths``
   * - frozen base layers
     - no cell added, removed, moved or resized; pins and outline of release 2.0
     - 0, 0, 0, 0; 93 nets rerouted
     - 0, 0, 0, 0; 93 nets rerouted
     - whole sign-off, frozen
   * - spare cells used
     - spares only; hold buffers from spares
     - 66 (8 flip-flops) in 8 clusters, 0 hold buffers
     - 66 (8 flip-flops) in 8 clusters, 0 hold buffers
     - ECO report
   * - input hold, ideal drivers
     - at FF, every timed input
     - +19.4 ps (``ref_data[19]``)
     - +19.8 ps (``scan_in[5]``)
     - ``make input-hold``
   * - port budgets
     - 330, 460 and 1,020 ps from the mean arrival
     - met; tightest model margin 52.4 ps (``rec_tready``)
     - met; 20.3 ps (``rec_tready``)
     - whole sign-off (sdc, slack, clocks), views
   * - clock insertion, mean
     - 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines
     - ``clk`` 453.2 and 276.2 ps, ``axil_clk`` 467.6 and 283.8 ps (SS and FF)
     - ``clk`` 456.4 and 277.2 ps, ``axil_clk`` 462.1 and 279.9 ps
     - whole sign-off, goals; ``make views-insertion``
   * - clock-path slew
     - 60 ps at every corner and mode
     - 47.7 / 41.6 / 38.7 ps at SS / TT / FF, both modes
     - 48.4 / 39.2 / 36.2 ps, both modes
     - ``make clock-slew``
   * - scan-enable tree
     - 320 ps slew
     - 138.9 / 99.9 / 82.4 ps at SS / TT / FF
     - 151.5 / 106.5 / 91.7 ps
     - ``make scan-enable``
   * - scan
     - 16 chains of release 2.0
     - 13,107 flip-flops with the used spares, 847 shift cycles to load a pattern
     - the same
     - ``make scan-shift``
   * - SLVT share
     - at most 32% of the functional cells
     - 12.52%
     - 14.36%
     - ``make vt-share``
   * - static IR drop
     - 3% per rail; the block 1.5%
     - VDD 0.78%, VSS 0.74% (estimate)
     - VDD 0.84%, VSS 0.58% (estimate)
     - whole sign-off, ir and goals
   * - power
     - 
     - 61.6 mW, workload run at TT (estimate)
     - 61.7 mW (estimate)
     - whole sign-off, power
   * - DRC, LVS
     - no class beyond a stock block's
     - clean on the drawn windows; LVS clean (metal traced)
     - clean; clean
     - whole sign-off, drc and lvs
   * - outline and pins
     - release 1.1's
     - LEF pins and size equal release 1.1's
     - the same
     - ``make views``
   * - equivalence
     - every point proved
     - equiv: every point; rtl: 807 of 40,354 on random cycles
     - equiv: every point; rtl: 799 of 40,342
     - whole sign-off, equiv and rtl
   * - coverage
     - 90% of lines and branches
     - 99.7% and 98.3% (design's bench)
     - the same
     - whole sign-off, coverage
   * - mutants
     - 85% of all, 70% in control
     - 93.3% and 95.0% (design's bench); 96.7% and 95.0% with every run
     - the same
     - whole sign-off, mutants

What the sign-off of the release 2.1 layouts does not cover:

* The SRAM macros have typical-only timing views and a power figure from the
  specification with no activity behind it, so slack through them, the
  power and the IR drop are estimates.
* The DRC deck ran on the windows that the sign-off command draws. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
* Sign-off's RTL comparison leaves to random cycles the registers whose
  proofs run out of time: 807 of 40,354 compare points in ``pqi_eco``
  and 799 of 40,342 in ``pqi_rev2_eco``, nearly all bits of the filters' and the
  score's multipliers, at sixteen times the usual budgets (1,510 at the
  usual ones). Sign-off's equiv check proves every point of each ECO
  netlist against the change's synthesis. The open points
  are covered by other proofs: the equivalence tool proves both final
  netlists of release 2.0 equal to the RTL, and the change's synthesis
  equal to its patched RTL, which sign-off's equiv proves equal to each
  ECO netlist. A direct proof of an ECO netlist against the patched RTL
  ended with no answer (run record "Equivalence proved in full"). All are
  proved with ``scan_en`` low and the scan outputs not compared. The chains
  are checked by the own scan shift simulation.
* At a release only the design's own bench counts. In the ECO levels the
  change's ``sequence`` run takes the place of the second random seed, which
  moves to the extra bench, since the bench holds twelve runs. Three mutants
  survive the design's bench (two of the 30, one of the 20 in control
  logic), as in release 2.0 (design review, section Mutant survivors).
* The IR drop assumes the chip's M8 straps of the integration notes
  (section Power).
* Scan patterns must be generated again for the changed logic; the chains,
  their lengths and the 847 shift cycles of a load are those of release 2.0.
* The metal-only trial of release 2.0 (record "The frame mark, a metal-only
  trial") is rebuilt from 080703f, the last commit that holds its change and
  level.

Release 2.0
-----------

Release 2.0 is commit 5cc7d07. It lays out both outlines afresh for the
chip's next base layers, from the RTL of the second freeze (256adba, with
MIN_AREA in the RTL itself) and the revision wrapper (7be88ed), with 1,035
spare cells in 31 clusters, hold repaired for an ideal input driver, a tree
skew bound of 45 ps and timed macro clock chains. Its figures and what its
sign-off does not cover are below, with more in the run records "Release
2.0, pqi" and "Release 2.0, pqi_rev2"; the way there is in the records
"Spare cells in the base layers", "Input hold for an ideal driver, and the
clock tree of the new netlist" and "The second RTL freeze". A metal-only
change was tried on a copy of its ``pqi`` layout (record "The frame mark, a
metal-only trial").

Its figures are from the clean checkout of 5cc7d07: the whole sign-off run
of each outline, and the own checks, views and release run of the same
build. Figures are at SS, 0.63 V, 100 C unless stated.

.. list-table:: Release 2.0, both outlines
   :header-rows: 1

   * - target
     - limit
     - ``pqi``
     - ``pqi_rev2``
     - run
   * - core clock, setup
     - 0.926 ns, 30 ps uncertainty, 5% OCV
     - +52.6 ps worst slack (TT +180.8, FF +236.6)
     - +43.1 ps (TT +165.0, FF +225.2)
     - whole sign-off, slack
   * - hold
     - 8 ps uncertainty, at FF
     - +11.1 ps
     - +12.2 ps (scan shift; +13.3 ps in mission mode)
     - whole sign-off, slack
   * - input hold, ideal drivers
     - at FF, every timed input
     - +19.7 ps (``ref_data[19]``)
     - +19.9 ps (``axil_wdata[5]``)
     - ``make input-hold``
   * - scan shift and capture
     - 10 ns, 3 ns budgets
     - setup +3,295 ps, hold +33.8 ps at SS
     - setup +3,254 ps, hold +27.6 ps at SS
     - whole sign-off, slack
   * - max slew and load
     - 320 ps, 23.04 fF
     - 229.1 ps, 10.94 fF
     - 223.5 ps, 11.89 fF
     - whole sign-off, electrical
   * - port budgets
     - 330, 460 and 1,020 ps from the mean arrival
     - met; tightest model margin 52.4 ps (``rec_tready``)
     - met; 19.9 ps (``rec_tready``)
     - whole sign-off (sdc, slack, clocks), views
   * - port register spread
     - 5% of the period (46.3 ps)
     - ``clk`` 11.2 ps, ``axil_clk`` 4.9 ps
     - ``clk`` 9.2 ps, ``axil_clk`` 4.8 ps
     - ``make clock-skew``
   * - clock insertion, mean
     - 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines
     - ``clk`` 453.2 and 276.2 ps, ``axil_clk`` 467.6 and 283.8 ps (SS and FF)
     - ``clk`` 456.3 and 277.1 ps, ``axil_clk`` 462.1 and 279.9 ps
     - whole sign-off, goals
   * - clock-path slew
     - 60 ps at every corner and mode
     - 47.7 / 41.6 / 38.7 ps at SS / TT / FF, both modes
     - 48.4 / 39.2 / 36.2 ps, both modes
     - ``make clock-slew``
   * - scan-enable tree
     - 320 ps slew
     - 138.9 / 99.9 / 82.4 ps at SS / TT / FF
     - 151.5 / 106.5 / 91.7 ps
     - ``make scan-enable``
   * - throughput
     - 1 pixel per cycle
     - 1.0 (workload run)
     - 1.0
     - whole sign-off, bench
   * - cells
     - about 52,000
     - 55,676 synthesized; 71,637 placed
     - 55,676; 71,527 placed
     - whole sign-off, size
   * - SRAM macros
     - 21
     - 21
     - 21
     - whole sign-off, macros
   * - SLVT share
     - at most 32% of the functional cells
     - 12.52% (12.33% with the spares)
     - 14.36% (14.16% with the spares)
     - ``make vt-share``
   * - spare cells
     - about 2% of the cell area, none in the east strip
     - 1,035 cells with 136 flip-flops in 31 clusters, 136.8 um2 (1.65% of the synthesized cell area)
     - the same cells at the same places
     - floorplan check with the spare table
   * - outline and pins
     - release 1.1's, frozen
     - die 209.196 x 738.990 um; LEF pins and size equal release 1.1's
     - die 187.920 x 738.990 um; the same
     - floorplan check; ``make views``
   * - static IR drop
     - 3% per rail; the block 1.5%
     - VDD 0.78%, VSS 0.74% (estimate)
     - VDD 0.84%, VSS 0.58% (estimate)
     - whole sign-off, ir and goals
   * - power
     - 
     - 61.6 mW, workload run at TT (estimate)
     - 61.7 mW (estimate)
     - whole sign-off, power
   * - DRC, LVS
     - no class beyond a stock block's
     - clean on the drawn windows; LVS clean (metal traced)
     - clean; clean
     - whole sign-off, drc and lvs
   * - scan
     - 16 chains, balanced per domain, one map for both outlines
     - 8 x 847 and 7 x 846 (``clk``), 1 x 409 (``axil_clk``, chain 7), spares included; 847 shift cycles to load a pattern
     - the same
     - floorplan check, ``make scan-shift``
   * - coverage
     - 90% of lines and branches
     - 99.7% and 98.2% (design's bench, release run); 98.7% of branches with every run
     - the same
     - release run and whole sign-off, coverage
   * - mutants
     - 85% of all, 70% in control
     - 93.3% and 95.0% (design's bench, release run); 96.7% and 95.0% with every run
     - the same
     - release run and whole sign-off, mutants

What the sign-off of release 2.0 does not cover:

- The SRAM macros have typical-only timing views and a power figure from the
  specification with no activity behind it, so slack through them, the
  power and the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
- The equivalence of the RTL and the routed netlist rests on random
  simulation for 1,507 (``pqi``) of 40,363 and 1,503 (``pqi_rev2``) of
  40,348 compare points, and it is proved with ``scan_en`` low and the scan outputs not compared. The chains
  are checked by the own scan shift simulation.
- At a release only the design's own bench counts, and three mutants
  survive it, as in release 1.2. The ``clears`` run of the second bench kills
  one, and the design review (section Mutant survivors) records why the
  logic of the other two is kept.
- The IR drop assumes the chip's M8 straps of the integration notes
  (section Power).
- The metal-only trial ran on ``pqi`` alone, with the trial level's frozen,
  structure, equivalence, RTL and slack checks, not a whole run. Its level
  and change left main for release 2.1, which also claims revision 3, and
  are rebuilt from 080703f.

Release 1.2
-----------

Release 1.2 is commit 5a7c51d. It adds MIN_AREA (interface, section
Register map): a strong blob whose area is below it sends no record, so
that dust and single-pixel specks stop filling the record stream. The ID
reads 0x5051_4902.

The base layers were not yet released, so the change went in as an
all-layer ECO on the routed databases of release 1.1, not as a new layout.
The RTL change, the testbench, its cases and the model were patches in
eco/min_area/ to copies of the released files, which ``make eco-sources``
applied under build/, so rtl/, tb/ and tests/cases/ stayed as released and
``make`` still rebuilt release 1.1. The ECO levels ``pqi_eco`` and
``pqi_rev2_eco`` (signoff/NAME_eco.toml) included each outline's locked
limits, compared the ECO netlist with the resynthesized patched RTL, and
held the ECO layout to the release DEF in ``[frozen]``. The second RTL
freeze (256adba) took the patched files into rtl/, tb/, model/ and
tests/cases/, and the patches and the ECO levels left main with it.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of 5a7c51d, with an empty build folder, ``make
signoff`` and ``make signoff OUTLINE=pqi_rev2`` ran, each the ECO level's
whole run with its own checks and then release 1.1's whole run with its own
checks. Then ``make views``, ``make eco-views`` and ``make input-hold`` ran
for both outlines, ``make eco-views-insertion`` once, and ``signoff run
signoff/NAME_eco.toml --release`` for both, one sign-off run at a time (run
records "Release 1.2, pqi" and "Release 1.2, pqi_rev2").

**Both ECO levels are signed off.** The whole run and the release run of
``pqi_eco`` and of ``pqi_rev2_eco`` end in SIGNOFF PASS, ``[frozen]`` and the
ECO's own goals included, and release 1.1's levels ``pqi`` and ``pqi_rev2``
still end in SIGNOFF PASS in the same ``make signoff``. Every own check and
its self-test passes on all four layouts, and the ECO's views are written
and read back. The sign-off list of open items is empty. ``git diff de48e4e
5a7c51d -- rtl`` is empty, and release 1.1's flow scripts, pin table,
constraints and layout make file are unchanged since dfc1fad (the ECO's
scripts are new, in flow/eco/).

What the sign-off of release 1.2 does not cover, beyond the list of release
1.1, which holds for the ECO layouts too:

* The equivalence of the patched RTL and the ECO netlist rests on random
  simulation for 1,490 (``pqi_eco``) and 1,494 (``pqi_rev2_eco``) of 40,316
  compare points. The ECO netlist against the patched synthesis is proved
  in functional mode, with ``scan_en`` low and the scan outputs not compared
  (sign-off's equiv, and ``make eco-patch-check`` at 14,363 points). The
  chains are checked by the scan shift simulation.
* At a release only the design's own bench counts. Its mutant figures are
  93.3% and 95.0% on the patched RTL, and the three survivors are release
  1.1's, none of them in the new logic. With every run of the patched bench
  the figures are 96.7% and 95.0%.
* With ideal drivers, inputs miss hold at FF by up to 2.2 ps (``pqi_eco``,
  two inputs) and 3.6 ps (``pqi_rev2_eco``, two inputs), so the BUFx2 drive
  of release 1.1 stays a requirement.
* The scan patterns must be generated again, because the chains are at most
  3 flip-flops longer (integration notes, section Test).

.. image:: images/pqi_eco_final.png
   :height: 400px
   :alt: routed pqi after the ECO

.. image:: images/pqi_rev2_eco_final.png
   :height: 400px
   :alt: routed pqi_rev2 after the ECO

The ECO layouts (``make eco-picture``, commit 070484f), ``pqi`` first and
``pqi_rev2`` second. Every cell of release 1.1 that the ECO keeps stays in
its place, and the ECO removes only the logic that the change leaves dead.

.. list-table:: Release 1.1 and the ECO layouts of release 1.2
   :header-rows: 1

   * - figure
     - ``pqi`` 1.1
     - ``pqi`` ECO
     - ``pqi_rev2`` 1.1
     - ``pqi_rev2`` ECO
   * - whole run and release run
     - SIGNOFF PASS
     - SIGNOFF PASS (29 and 30 passed)
     - SIGNOFF PASS
     - SIGNOFF PASS (29 and 30 passed)
   * - setup at SS, hold at FF
     - +37.0, +13.6 ps
     - +22.8, +13.4 ps
     - +59.8, +13.0 ps
     - +59.8, +13.0 ps
   * - cells added, removed, resized, moved
     - none
     - 795, 296, 0, 0
     - none
     - 752, 306, 0, 0
   * - nets rerouted (goal)
     - none
     - 1,962 (at most 2,158)
     - none
     - 1,931 (at most 2,123)
   * - mean insertion ``clk``, SS and FF
     - 461.5, 280.5 ps
     - 462.4, 281.0 ps
     - 456.6, 274.8 ps
     - 457.1, 275.1 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 460.7, 269.9 ps
     - 461.6, 270.5 ps
     - 468.7, 284.9 ps
     - 470.1, 285.8 ps
   * - IR drop, VDD and VSS
     - 0.92%, 0.61%
     - 0.92%, 0.61%
     - 1.06%, 0.55%
     - 1.06%, 0.55%
   * - power, workload at TT
     - 61.0 mW
     - 61.1 mW
     - 61.2 mW
     - 61.3 mW
   * - scan chains
     - 15 x 836, 1 x 389
     - 4 x 839, 11 x 838, 1 x 397
     - the same
     - the same

The 1.1 columns are release 1.1's whole runs (records "Release 1.1, pqi"
and "Release 1.1, pqi_rev2"), which the ``make signoff`` of 5a7c51d repeated
with the same figures. The ECO columns are that ``make signoff``'s whole
runs ``build/signoff/NAME_eco-full``, recorded in runs/signoff.csv. They
equal the working build's runs (records "The MIN_AREA ECO, pqi" and "The
MIN_AREA ECO, pqi_rev2"), and each ECO DEF is byte for byte the working
build's. The ECO's timing models agree in clock insertion within 7.0 ps at
SS and 13.7 ps at FF (``make eco-views-insertion``, limit 15 ps), and each
ECO LEF has the pins and the size of release 1.1's (``make eco-views``).

One fault of the make files showed in the release clone. ``make
OUTLINE=pqi_rev2 build/pqi_rev2_eco/final/pqi_rev2.gds``, asked for alone in
an empty build, found no rule for the release netlist, which ``make
signoff`` builds only through the order of its prerequisites. Commit
2b98904, after the release, adds the rule, and the same target in an empty
clone of it built the same ECO DEF byte for byte. Nothing that the release
runs judged depends on it.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from commit 5a7c51d: the whole sign-off run of each ECO
level (``build/signoff/NAME_eco-full``, recorded in runs/signoff.csv), and
the own checks and ``make eco-views`` of the same ``make signoff``, from a
clean checkout (records "Release 1.2, pqi" and "Release 1.2, pqi_rev2").

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``pqi_eco``
     - ``pqi_rev2_eco``
     - run
   * - core clock, setup
     - 0.926 ns, 30 ps uncertainty, 5% OCV
     - +22.8 ps worst slack (TT +164.5, FF +222.5)
     - +59.8 ps (TT +181.3, FF +235.8)
     - whole sign-off, slack
   * - hold
     - 8 ps uncertainty, at FF
     - +13.4 ps
     - +13.0 ps
     - whole sign-off, slack
   * - scan shift and capture
     - 10 ns, 3 ns budgets
     - setup +3,268 ps, hold +29.1 ps at SS
     - setup +3,272 ps, hold +33.5 ps at SS
     - whole sign-off, slack
   * - max slew and load
     - 320 ps, 23.04 fF
     - 271.8 ps, 11.7 fF
     - 293.8 ps, 12.25 fF
     - whole sign-off, electrical
   * - port budgets
     - 330, 460 and 1,020 ps from the mean arrival
     - met; tightest model margin 19.9 ps (``rec_tready``)
     - met; 31.9 ps (``rec_tvalid``)
     - whole sign-off (sdc, slack, clocks), ``make eco-views``
   * - port register spread
     - 5% of the period (46.3 ps)
     - ``clk`` 10.6 ps, ``axil_clk`` 3.2 ps
     - ``clk`` 15.1 ps, ``axil_clk`` 4.1 ps
     - ``make clock-skew`` in ``make eco-signoff``
   * - clock insertion, mean
     - 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines
     - ``clk`` 462.4 and 281.0 ps, ``axil_clk`` 461.6 and 270.5 ps (SS and FF); skew 21.3 and 9.3 ps at SS
     - ``clk`` 457.1 and 275.1 ps, ``axil_clk`` 470.1 and 285.8 ps; skew 30.8 and 13.9 ps
     - whole sign-off, goals; ``make clock-skew``
   * - clock-path slew
     - 60 ps at every corner and mode
     - 57.8 / 39.9 / 33.2 ps at SS / TT / FF, both modes
     - 55.8 / 38.5 / 33.6 ps, both modes
     - ``make clock-slew``
   * - scan-enable tree
     - 320 ps slew
     - 176.7 / 121.1 / 93.3 ps at SS / TT / FF
     - 160.7 / 124.7 / 110.8 ps
     - ``make scan-enable``
   * - throughput
     - 1 pixel per cycle
     - 1.0 (workload run)
     - 1.0
     - whole sign-off, bench
   * - cells
     - about 52,000
     - 56,213 in the patched synthesis; 70,802 placed (795 added, 296 removed)
     - 56,213; 71,374 placed (752 added, 306 removed)
     - whole sign-off, size and frozen
   * - cells moved or resized, nets rerouted
     - none moved or resized; nets from the trial plus 10%
     - 0, 0; 1,962 of at most 2,158
     - 0, 0; 1,931 of at most 2,123
     - whole sign-off, frozen and goals
   * - SRAM macros
     - 21
     - 21
     - 21
     - whole sign-off, macros
   * - SLVT share
     - at most 32%
     - 11.8% routed
     - 14.7% routed
     - ``make vt-share``
   * - outline and pins
     - release 1.1's, frozen
     - unchanged
     - unchanged
     - whole sign-off, frozen; floorplan check; LEF pin comparison
   * - static IR drop
     - 3% per rail; the block 1.5%
     - VDD 0.92%, VSS 0.61% (estimate)
     - VDD 1.06%, VSS 0.55% (estimate)
     - whole sign-off, ir and goals
   * - power
     -
     - 61.1 mW, workload run at TT (estimate)
     - 61.3 mW (estimate)
     - whole sign-off, power
   * - DRC, LVS
     - no class beyond a stock block's
     - clean on the drawn windows; LVS clean (metal traced)
     - clean; clean
     - whole sign-off, drc and lvs
   * - scan
     - 16 chains, balanced per domain, one map for both outlines
     - 4 x 839 and 11 x 838 (``clk``), 1 x 397 (``axil_clk``, chain 7); 839 shift cycles to load a pattern
     - the same
     - floorplan check with the ECO chain table, ``make scan-shift``
   * - coverage
     - 90% of lines and branches
     - 99.7% and 98.7% (patched bench, all runs)
     - the same
     - whole sign-off, coverage
   * - mutants
     - 85% of all, 70% in control
     - 96.7% and 95.0% (patched bench, all runs)
     - the same
     - whole sign-off, mutants

The functional ECO
~~~~~~~~~~~~~~~~~~

A change that adds a few hundred gates went in as an all-layer ECO on the
routed database of release 1.1 rather than as a new layout. The edit list
(JSON, written by ``make eco-patch`` from the release layout's netlist and
the patched synthesis) names the cells to remove, the new nets and cells
with their pins, the moved input pins, the clock tree that each new
register or clock gate joins and the scan chain that each new flop joins
(eco/min_area/chains.csv, one table for both outlines). ``make eco-layout
OUTLINE=pqi`` applies it to
build/OUTLINE/orfs/results/asap7/OUTLINE/base/6_final.odb (``ECO_START``
names another database, ``ECO_EDITS`` another list) in build/OUTLINE_eco,
or in ``ECO_BUILD`` when it is given. The steps are in flow/eco/ and
tools/eco.mk, each with its own database in the build's eco/ folder and its
own log, and the record "ECO engine trials" gives what the trials on both
outlines came to. The engine stays on main, where ``ECO_EDITS`` must name
the edit list, since ``make eco-patch`` left with the patches.

.. list-table::
   :header-rows: 1

   * - step
     - target
     - what it does
   * - start
     - ``eco-start``
     - keeps the start database's DEF aside as start/OUTLINE.def
   * - edit
     - ``eco-edit``, ``eco-grt``
     - the edits by query, new cells in free fill near their loads with every start cell locked, clock gates balanced on the tree, the wires of every net with other pins taken out and routed globally; timing on the global routes
   * - route
     - ``eco-route``
     - detailed routing, and the nets whose wires changed against the start
   * - repair
     - ``eco-repair``
     - setup and hold in mission mode, then hold in scan shift, on extracted wires; only new cells change, and only touched or rerouted nets take buffers
   * - fill
     - ``eco-fill``
     - fill back into the gaps, and the router's last violation count
   * - final
     - ``eco-final``, ``eco-gds``
     - the stock final report and GDS merge: final/OUTLINE.def, .v, .spef and .gds
   * - report
     - ``eco-report``, ``eco-layout``
     - cells added, removed, resized and moved, nets rerouted, timing by mode and corner against the start's; it fails on a moved start cell, an unlisted resize, a router violation or a negative slack

Start cells that repair may resize are listed in ``ECO_RESIZE`` (none by
default). The new scan flops lengthened their chains by what the ECO chain
table gave, which the floorplan check added to the pin table's lengths
(``make eco-check-floorplan``).

Tests of MIN_AREA at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run passed on the patched RTL, in the sign-off run
build/signoff/eco-bench-final (``--only lock,design,bench``) and in ``make
eco-sim``, which also ran ``area``. Run one after another from the
sign-off's build of the bench, the twelve runs took 4.6 s together, against
3.8 s for the cases of release 1.1 on the same RTL (build/signoff/eco-base).
The cycles that the changed runs print are below.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, release 1.1 cases
     - cycles, release 1.2 cases
   * - ``blobs``
     - 9,838
     - 22,970
   * - ``commit``
     - 53,566
     - 54,080
   * - ``resets``
     - 40,290
     - 43,696
   * - ``overflow``
     - 57,914
     - 92,978
   * - ``frames``
     - 17,414
     - 31,122
   * - ``random`` (seed 2)
     - 13,218
     - 13,226

With the cases of release 1.1 the ``resets`` run failed on the patched RTL
at its first read of ID, which gave 0x5051_4902. The other eleven passed.
The coverage and mutant figures of the patched RTL are given in
"Verification", section Coverage and mutants.

Release 1.1
-----------

Release 1.1 is commit dfc1fad. From a clean checkout of it, with an empty
build folder, ``make signoff``, ``make signoff OUTLINE=pqi_rev2``, ``make
views`` for both outlines and ``signoff run signoff/NAME.toml --release``
for both ran (run records "Release 1.1, pqi" and "Release 1.1, pqi_rev2").

**Both outlines are signed off against the limits that still hold.** The
whole sign-off run ends in SIGNOFF PASS for ``pqi`` and for ``pqi_rev2``,
with the goal of 1.5% on each rail's IR drop and the goals on the clock
insertion, and so does the release run of each. Every own check and its
self-test passes on both, the hand-off views of both are written and read
back, and ``make views-insertion`` finds the two outlines' timing models
within 15 ps of each other in clock insertion at SS and FF. The sign-off
list of open items is empty. The RTL is frozen at commit de48e4e
(specification, section RTL freeze), and ``git diff de48e4e dfc1fad --
rtl`` is empty.

.. image:: images/pqi_1.1_final.png
   :height: 400px
   :alt: routed pqi

.. image:: images/pqi_rev2_1.1_final.png
   :height: 400px
   :alt: routed pqi_rev2

The routed blocks of release 1.1 (``make final-picture``, commit dfc1fad),
``pqi`` first and ``pqi_rev2`` second: four columns of line-buffer macros
under the north edge, the filters and the register block in the centre
channel, and the blob extractor with its five small macros in the south
band. The congestion picture of the base's global route is
images/pqi_congestion.png (``make congestion-picture``).

Changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Pins and outline are unchanged (floorplan check), and so are the RTL and
the testbench (the lock).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
     - record
   * - macro power
     - the kit's Liberty power (3.0 mW a macro) counted on top of the specification's figure: macros 91.1 mW, total 124.7 mW (``pqi``)
     - the specification's figure alone (26.5 mW for 21 macros) plus the switching of the nets they drive: macros 27.2 mW, total 61.0 mW (``pqi``), 61.2 mW (``pqi_rev2``)
     - "Macro power from the specification"
   * - IR drop, share of the 3% limit
     - VSS 2.15% (``pqi``) and 2.51% (``pqi_rev2``), assuming the chip's first VSS strap 40 um up
     - at most 0.92% (``pqi``) and 1.06% (``pqi_rev2``) against a goal of 1.5% a rail, from the chip's M8 straps in VDD/VSS pairs every 40 um
     - "The chip's share of the IR drop"
   * - clock insertion, mean at SS
     - ``clk`` 367.1 and 443.8 ps, ``axil_clk`` 392.3 and 339.4 ps (``pqi``, ``pqi_rev2``)
     - every clock 456.6 to 468.7 ps at SS and 269.9 to 284.9 ps at FF, goals 460 and 275 ps within 15 ps, and the macros within 22 ps of their registers
     - "One clock insertion for both outlines"
   * - scan chain map
     - ``axil_clk`` on chain 7 (``pqi``) or 8 (``pqi_rev2``)
     - chain 7 in both, fixed in the pin table
     - "The scan chain map"

What the sign-off of release 1.1 does not cover, and what the chip must
know:

* The SRAM macros have typical-only timing views, and their power is the
  specification's figure with no activity behind it (the kit's Liberty
  power is removed, record "Macro power from the specification"), so slack
  on paths through them, the power and the IR drop are estimates.
* The DRC deck ran on the windows that the sign-off command draws (311 of
  1,554 for ``pqi``, 282 of 1,406 for ``pqi_rev2``). The kit has no LVS
  deck. The GDS's metal and vias were traced to the cells' pins, and no
  device was extracted.
* The equivalence of the RTL and the routed netlist rests on random
  simulation for 1,498 (``pqi``) and 1,490 (``pqi_rev2``) of 40,190 compare
  points.
* At a release only the design's own bench of twelve runs counts, and three
  mutants survive it: the reset term of the command-edge detector, which
  the ``clears`` run of the second bench kills, the reset value of the
  active weights, and ``joined_now[2]``. The specification says why the
  last two cannot be seen at the ports, and the design review's table of
  mutant survivors records that neither piece of logic is needed. The
  mutant checks pass at 93.3% and 95.0% against limits of 85% and 70%.
* With ideal drivers, inputs miss hold at FF by up to 2.8 ps (``pqi``, one
  input) and 3.1 ps (``pqi_rev2``, three inputs), so the chip must drive
  every input through at least a BUFx2 (integration notes of release
  1.1, section Port timing).
* The IR drop assumes the chip's M8 straps of the integration notes
  (section Power). A chip grid with fewer or narrower straps over the block
  must be checked against the block's supply pins.

Sign-off's run of ``--only bench,coverage,mutants`` with the sixteen cases
on the RTL of release 1.1 gave 99.7% of lines and 98.7% of branches, and
caught 29 of 30 mutants and 19 of 20 in control logic, once the three
runs of the second bench were counted. The twelve runs of the design's
bench took about 4 s in the sign-off run, and the three further runs about
6 s with coverage counting.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from commit dfc1fad: the whole sign-off run of each outline
(``build/signoff/NAME-full``, recorded in runs/signoff.csv), and the own
checks and ``make views`` of the same ``make signoff``, from a clean
checkout (records "Release 1.1, pqi" and "Release 1.1, pqi_rev2").

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``pqi``
     - ``pqi_rev2``
     - run
   * - core clock, setup
     - 0.926 ns, 30 ps uncertainty, 5% OCV
     - +37.0 ps worst slack (TT +163.8, FF +221.9)
     - +59.8 ps (TT +181.6, FF +235.9)
     - whole sign-off, slack
   * - hold
     - 8 ps uncertainty, at FF
     - +13.6 ps
     - +13.0 ps
     - whole sign-off, slack
   * - scan shift and capture
     - 10 ns, 3 ns budgets
     - setup +3,348 ps, hold +34.1 ps at SS
     - setup +3,311 ps, hold +33.5 ps at SS
     - whole sign-off, slack
   * - AXI4-Lite clock
     - 1.852 ns, divided from ``clk``
     - timed with ``clk``, included above
     - included above
     - whole sign-off
   * - max slew and load
     - 320 ps, 23.04 fF
     - 271.8 ps, 11.7 fF
     - 275.1 ps, 11.7 fF
     - whole sign-off, electrical
   * - port budgets
     - 330, 460 and 1,020 ps from the mean arrival
     - met; tightest model margin 19.6 ps (``rec_tready``)
     - met; 54.3 ps (``rec_tready``)
     - whole sign-off (sdc, slack, clocks), ``make views``
   * - port register spread
     - 5% of the period (46.3 ps)
     - ``clk`` 11.5 ps, ``axil_clk`` 2.7 ps
     - ``clk`` 15.8 ps, ``axil_clk`` 5.1 ps
     - ``make clock-skew``
   * - clock insertion, mean
     - 460 ps at SS and 275 ps at FF, within 15 ps, both clocks and outlines
     - ``clk`` 461.5 and 280.5 ps, ``axil_clk`` 460.7 and 269.9 ps (SS and FF); skew 21.5 and 7.1 ps at SS
     - ``clk`` 456.6 and 274.8 ps, ``axil_clk`` 468.7 and 284.9 ps; skew 31.2 and 12.2 ps
     - whole sign-off, goals; ``make clock-skew``
   * - clock-path slew
     - 60 ps at every corner and mode
     - 44.5 / 36.2 / 33.2 ps at SS / TT / FF, both modes
     - 44.3 / 36.7 / 33.6 ps, both modes
     - ``make clock-slew``
   * - scan-enable tree
     - 320 ps slew
     - 176.7 / 121.1 / 93.3 ps at SS / TT / FF; widest net 229.3 um, load 50.0 fF at SS
     - 159.6 / 124.7 / 110.8 ps; widest net 193.6 um, load 55.0 fF at SS
     - ``make scan-enable``
   * - throughput
     - 1 pixel per cycle
     - 1.0 (workload run)
     - 1.0
     - whole sign-off, bench
   * - cells
     - about 52,000
     - 55,987 synthesized (``KERNEL_TAPS`` = 9); 70,303 placed
     - 55,987; 70,928 placed
     - whole sign-off, size
   * - SRAM macros
     - 21
     - 21
     - 21
     - whole sign-off, macros
   * - SLVT share
     - at most 32%
     - 11.9% routed
     - 14.7% routed
     - ``make vt-share``
   * - outline
     - 3.6 : 1 at 43%; second outline at 48%
     - die 209.196 x 738.990 um (154,594 um2, goal 154,600), 43.0% at start
     - die 187.920 x 738.990 um (138,871 um2, goal 138,900), 48.0% at start
     - whole sign-off, goals; floorplan check
   * - pins
     - frozen at hand-off
     - 290, as in flow/pins.csv
     - 290, north and south as in ``pqi``, reference pins on the moved edge
     - floorplan check
   * - static IR drop
     - 3% per rail; the block 1.5%
     - VDD 0.92%, VSS 0.61% (estimate)
     - VDD 1.06%, VSS 0.55% (estimate)
     - whole sign-off, ir and goals
   * - power
     -
     - 61.0 mW, workload run at TT (estimate)
     - 61.2 mW (estimate)
     - whole sign-off, power
   * - signal layers
     - M1 to M7
     - M2 to M7, nothing above
     - M2 to M7
     - whole sign-off, routing
   * - DRC, LVS
     - no class beyond a stock block's
     - clean on the drawn windows; LVS clean (metal traced)
     - clean; clean
     - whole sign-off, drc and lvs
   * - scan
     - 16 chains, balanced per domain, one map for both outlines
     - 15 x 836 (``clk``), 1 x 389 (``axil_clk``, chain 7); 836 shift cycles to load a pattern
     - the same
     - floorplan check, ``make scan-shift``
   * - coverage
     - 90% of lines and branches
     - 99.7% and 98.2% (own bench alone)
     - the same
     - whole sign-off, coverage
   * - mutants
     - 85% of all, 70% in control
     - 93.3% and 95.0% (own bench alone)
     - the same
     - whole sign-off, mutants

The testbench and its figures do not depend on the outline, and the whole
run of each outline runs them again.

Release 1.0
-----------

Release 1.0 is commit 5a732c9 (run records "Release 1.0, pqi" and "Release
1.0, pqi_rev2"). Its figures that release 1.1 changed are in the table of
section Changed since release 1.0. A few more of them are kept here.

* Power on the workload run at TT was 124.7 mW (``pqi``) and 125.5 mW
  (``pqi_rev2``), with 91.1 mW in the macros, and the VSS drop was 2.15%
  and 2.51% (records "Release 1.0, pqi", "Release 1.0, pqi_rev2" and "Macro
  power from the specification").
* In ``pqi_rev2`` the worst ``clk`` to ``axil_clk`` hold slack at FF was
  37.5 ps, with ``clk`` arriving 63.9 ps after ``axil_clk`` (record "One
  clock insertion for both outlines").
* The ``axil_clk`` scan chain was chain 8 in ``pqi_rev2`` (record "The scan
  chain map").
