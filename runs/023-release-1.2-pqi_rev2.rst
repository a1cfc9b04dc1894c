Release 1.2, ``pqi_rev2``
=========================

In the same clone of commit 5a7c51d as the record "Release 1.2, pqi", the
second outline's release layout and its ECO were built to GDS while the
first outline's ECO run went: first ``make OUTLINE=pqi_rev2
build/pqi_rev2_eco/final/pqi_rev2.gds`` on its own, which stopped at once
(make found no rule for the release netlist build/pqi_rev2/final/pqi_rev2.v,
which ``make signoff`` builds through the order of its prerequisites; the
rule is added in 2b98904, after this release, and an ECO target asked for
alone in an empty clone of that commit then built the same ECO DEF byte for
byte), then the release GDS and picture (17:48 to 17:53 UTC) and the ECO
GDS (to 17:58). ``make signoff OUTLINE=pqi_rev2`` started at 19:05, once
the first outline's last sign-off run had ended, and found both layouts up
to date: the proof of the edit list and its bad case, the frozen table,
the floorplan check with the ECO chain table and its bad case, the power
sources, the whole run ``signoff run signoff/pqi_rev2_eco.toml -j 8
--record --out build/signoff/pqi_rev2_eco-full`` (27 minutes, from 19:06),
every own check on the ECO layout with the self-test, ``make input-hold``
and the four-state run; then release 1.1's recipe with the whole run
``signoff run signoff/pqi_rev2.toml -j 8 --record --out
build/signoff/pqi_rev2-full`` (from 20:00), every own check and the
self-test. It ended at 20:53 with ``signoff pqi_rev2: every step passed``.
``make views OUTLINE=pqi_rev2``, ``make eco-views eco-views-selftest
OUTLINE=pqi_rev2``, ``make eco-views-insertion``, ``make input-hold
OUTLINE=pqi_rev2``, ``make views-insertion`` and the release run followed
in the same folder.

The clone's runs/signoff.csv came out equal to the committed one for this
outline's two levels too, and the ECO's final DEF is byte for byte the one
of the working build (record "The MIN_AREA ECO, pqi_rev2").

The ECO level
-------------

.. code-block:: text

   eco patch pqi_rev2: 142 changed points, 43 added registers and gates, 595 copied cells,
     306 dead cells, 638 new nets, 553 nets of the layout reused
   PASS eco patch pqi_rev2: the edited layout equals the patched synthesis at 14363 points
   PASS eco frozen: signoff/pqi_rev2_eco.frozen.toml lists the 306 removed cells of build/pqi_rev2_eco/patch/edits.json
   floorplan check (ECO chain table): 48 passed, 0 failed; the table with one flop moved fails
   power sources: the ECO layout gives the sources of signoff/pqi_rev2.power.toml

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  frozen       6 of 6 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  corners      11 of 11 items passed, 175 s
   PASS  placement    4 of 4 items passed, 176 s
   PASS  crossings    5 of 5 items passed, 199 s
   PASS  bench        16 of 16 items passed, 228 s
   PASS  macros       15 of 15 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  exceptions   3 of 3 items passed, 555 s
   PASS  constrained  19 of 19 items passed, 555 s
   PASS  clocks       16 of 16 items passed, 555 s
   PASS  sdc          21 of 21 items passed, 556 s
   PASS  power        4 of 4 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  rtl          7 of 7 items passed, 870 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqi_rev2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are release 1.1's twelve for this outline and the ECO's five:
cells added 752 (at most 826), moved 0, resized 0, removed 306 (at most
306) and nets rerouted 1,931 (at most 2,123). The frozen check found no
change to ports, pins, pin order or outline, and no placement change but
the 306 removed cells that its table lists.

Own checks on the ECO layout:

.. code-block:: text

   PASS scan shift: 16 chains, 12971 flops, 967 cycles at 10.0 ns
   PASS clock slew func SS: worst 55.8 ps    (TT 38.5, FF 33.6; shift mode the same)
   PASS clock skew func SS   (clk mean 457.1 ps, skew 30.8, ports 15.1; axil_clk mean 470.1, skew 13.9, ports 4.1)
   PASS scan enable func SS: worst slew 160.7 ps   (TT 124.7, FF 110.8)
   PASS SLVT share: 14.65% of cells, limit 32%
   checks-selftest: every bad input was caught
   REPORT input hold func FF: worst -3.6 ps at cam_sof, 2 inputs below 0
   eco-fourstate: gaps passed on the patched copies with no unknown control output
   eco-signoff pqi_rev2: every step passed

The worst setup paths at SS are the filters' multipliers, as in release
1.1; the worst path through the new logic is in the record "The MIN_AREA
ECO, pqi_rev2" (``python3 scripts/worst_paths.py
build/signoff/pqi_rev2_eco-full``):

.. code-block:: text

   slack (ps)  mode  start point                                              end point
   59.8        func  u_vfilter.g_channel[0].u_fir.g_mult[4].u_mult.low_product[6]   ...u_mult.product[24]
   60.8        func  u_hfilter.g_channel[2].u_fir.g_mult[4].u_mult.high_product[0]  ...u_mult.product[26]

   13.0        func  u_blob.u_labels.absorbed_now_q[89]                       u_score.col_pipe[4][11]
   13.0        shift u_blob.u_labels.absorbed_now_q[89]                       u_score.col_pipe[4][11]

The release 1.1 level
---------------------

.. code-block:: text

   SIGNOFF PASS pqi_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   floorplan check: 48 passed, 0 failed
   PASS scan shift: 16 chains, 12929 flops, 964 cycles at 10.0 ns
   PASS clock slew func SS: worst 44.3 ps    (TT 36.7, FF 33.6)
   PASS scan enable func SS: worst slew 159.6 ps
   PASS SLVT share: 14.71% of cells, limit 32%
   checks-selftest: every bad input was caught
   signoff pqi_rev2: every step passed

Every check of the whole run passed with the figures of the record
"Release 1.1, pqi_rev2": setup +59.8 ps at SS, hold +13.0 ps at FF, IR
drop 1.06% (VDD) and 0.55% (VSS), mean insertion 456.6 and 468.7 ps at SS
and 274.8 and 284.9 ps at FF, 61.2 mW. ``make input-hold
OUTLINE=pqi_rev2`` gives its report of release 1.1: with ideal port drivers
three inputs miss hold at FF, the worst ``cam_sof`` by 3.1 ps.

.. list-table:: Whole runs of this clone
   :header-rows: 1

   * - figure
     - release 1.1 level (``pqi_rev2``)
     - ECO level (``pqi_rev2_eco``)
   * - setup slack, SS
     - +59.8 ps
     - +59.8 ps
   * - hold slack, FF
     - +13.0 ps
     - +13.0 ps
   * - mean insertion ``clk``, SS and FF
     - 456.6, 274.8 ps
     - 457.1, 275.1 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 468.7, 284.9 ps
     - 470.1, 285.8 ps
   * - IR drop, VDD and VSS
     - 1.06%, 0.55%
     - 1.06%, 0.55%
   * - power, workload at TT
     - 61.2 mW
     - 61.3 mW
   * - cell area
     - 10,576.6 um2
     - 10,622.7 um2
   * - wire length
     - 539,538 um
     - 559,023 um
   * - cells added, removed, resized, moved
     - none
     - 752, 306, 0, 0
   * - nets rerouted
     - none
     - 1,931

Hand-off views
--------------

``make views OUTLINE=pqi_rev2`` wrote release 1.1's views again (tightest
port margin of the func model at SS 54.3 ps), whose LEF is the reference of
the ECO's. ``make eco-views eco-views-selftest OUTLINE=pqi_rev2`` wrote and
read back the ECO's views:

.. code-block:: text

   PASS model against block, func SS, TT, FF and shift SS, TT, FF
   PASS port timing, func SS: every port fits, tightest margin 31.9 ps   (rec_tvalid)
   PASS port timing, shift SS: every port fits, tightest margin 3191.0 ps
   PASS LEF pins: 292 pins and the size 187.92 x 738.99 equal build/pqi_rev2/views/pqi_rev2.lef
   FAIL LEF pins: 1 differences from build/pqi_rev2/views/pqi_rev2.lef: ref_data[0] differs   (the self-test's moved pin)

``make eco-views-insertion`` compared both ECO layouts' models, clock tree
paths at the slew of a BUFx2:

.. code-block:: text

   outline   clock     min_ps  max_ps (SS)   min_ps  max_ps (FF)
   pqi       clk        423.7   471.0         258.3   284.9
   pqi       axil_clk   433.7   461.2         253.1   270.9
   pqi_rev2  clk        416.7   472.8         252.4   293.9
   pqi_rev2  axil_clk   435.1   468.3         266.1   284.7
   PASS clock insertion SS: outlines within 7.0 ps (limit 15)
   PASS clock insertion FF: outlines within 13.7 ps (limit 15)

``make views-insertion`` compared release 1.1's models of both outlines
again and passed: within 8.2 ps at SS and 14.3 ps at FF (``axil_clk``'s
latest path), as in the record "Release 1.1, pqi_rev2".

Release run
-----------

``signoff run signoff/pqi_rev2_eco.toml --release -j 8 --out
build/signoff/pqi_rev2_eco-release`` ran in the same folder from 20:54 UTC,
once the release run of ``pqi_eco`` had ended, in 26 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  electrical   13 of 13 items passed, 184 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  corners      11 of 11 items passed, 196 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  frozen       6 of 6 items passed, 218 s
   PASS  crossings    5 of 5 items passed, 222 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 425 s
   PASS  macros       15 of 15 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 528 s
   PASS  exceptions   3 of 3 items passed, 528 s
   PASS  constrained  19 of 19 items passed, 528 s
   PASS  sdc          21 of 21 items passed, 528 s
   PASS  bench        16 of 16 items passed, 565 s
   PASS  power        4 of 4 items passed, 679 s
   PASS  rtl          7 of 7 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 859 s
   PASS  routing      6 of 6 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        17 of 17 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi_rev2_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with the whole run's in
runs/signoff.csv, each within its tolerance, and found none missing on
either side. Coverage and mutants on the design's own bench alone are those
of the record "Release 1.2, pqi".
