Release 1.2, ``pqi``
====================

Commit 5a7c51d was cloned into an empty folder, with an empty build/, and
``make signoff`` ran there from the RTL at 17:36 UTC on 26 December 2026.
Its first part, ``make eco-signoff``, built release 1.1's layout to GDS
(synthesis and layout in two minutes, as in the record "Release 1.1,
pqi"), the patched copies under build/eco/min_area/src, their synthesis,
the edit list with its proof, and the ECO stage to GDS (five minutes), then
the proof again with its bad case, the frozen table's check, the floorplan
check with the ECO chain table and its bad case, the power-source check,
the whole run ``signoff run signoff/pqi_eco.toml -j 8 --record --out
build/signoff/pqi_eco-full`` (27 minutes, from 17:46), every own check on
the ECO layout with the self-test, ``make input-hold`` and the four-state
run on the patched copies. The second part is release 1.1's recipe on the
release layout: the floorplan check and its bad cases, the power-source
check, the whole run ``signoff run signoff/pqi.toml -j 8 --record --out
build/signoff/pqi-full`` (26 minutes, from 18:38), every own check and the
self-test. It ended at 19:28 with ``signoff pqi: every step passed``.
``make views``, ``make eco-views eco-views-selftest``, ``make input-hold``
and the release run followed in the same folder.

Both whole runs wrote runs/signoff.csv, and the clone's file came out equal
to the committed one: the 15 figures of each level are those of the
working build's runs (records "The MIN_AREA ECO, pqi" and "Release 1.1,
pqi"). The ECO stage's final DEF is byte for byte the one of the working
build.

The ECO level
-------------

.. code-block:: text

   eco patch pqi: 142 changed points, 43 added registers and gates, 572 copied cells,
     296 dead cells, 615 new nets, 551 nets of the layout reused
   PASS eco patch pqi: the edited layout equals the patched synthesis at 14363 points
   PASS eco frozen: signoff/pqi_eco.frozen.toml lists the 296 removed cells of build/pqi_eco/patch/edits.json
   floorplan check (ECO chain table): 45 passed, 0 failed; the table with one flop moved fails
   power sources: the ECO layout gives the sources of signoff/pqi.power.toml

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  corners      11 of 11 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  frozen       6 of 6 items passed, 213 s
   PASS  crossings    5 of 5 items passed, 231 s
   PASS  grid         7 of 7 items passed, 280 s
   PASS  bench        16 of 16 items passed, 299 s
   PASS  placement    4 of 4 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 501 s
   PASS  constrained  19 of 19 items passed, 502 s
   PASS  clocks       16 of 16 items passed, 502 s
   PASS  sdc          21 of 21 items passed, 502 s
   PASS  macros       15 of 15 items passed, 584 s
   PASS  power        4 of 4 items passed, 638 s
   PASS  rtl          7 of 7 items passed, 794 s
   PASS  gatesim      24 of 24 items passed, 832 s
   PASS  routing      6 of 6 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  goals        16 of 16 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are release 1.1's eleven (die area, throughput, IR drop of 1.5%,
the eight clock insertion bounds) and the ECO's five: cells added 795 (at
most 875), moved 0 (at most 0), resized 0 (at most 0), removed 296 (at
most 296) and nets rerouted 1,962 (at most 2,158). The frozen check found
no change to ports, pins, pin order or outline, and no placement change
but the 296 removed cells that its table lists.

Own checks on the ECO layout:

.. code-block:: text

   PASS scan shift: 16 chains, 12971 flops, 967 cycles at 10.0 ns
   PASS clock slew func SS: worst 57.8 ps    (TT 39.9, FF 33.2; shift mode the same)
   PASS clock skew func SS   (clk mean 462.4 ps, skew 21.3, ports 10.6; axil_clk mean 461.6, skew 9.3, ports 3.2)
   PASS scan enable func SS: worst slew 176.7 ps   (TT 121.1, FF 93.3)
   PASS SLVT share: 11.84% of cells, limit 32%
   checks-selftest: every bad input was caught
   REPORT input hold func FF: worst -2.2 ps at ref_data[29], 2 inputs below 0
   eco-fourstate: gaps passed on the patched copies with no unknown control output
   eco-signoff pqi: every step passed

The worst setup paths at SS start at the newest frame index of the blob
unit and end at the record register, as in the record "The MIN_AREA ECO,
pqi" (``python3 scripts/worst_paths.py build/signoff/pqi_eco-full``):

.. code-block:: text

   slack (ps)  mode  start point                          end point
   22.8        func  u_blob.newest_frame[3]               u_blob.u_table.push_record[15]
   25.9        func  u_blob.newest_frame[3]               u_blob.u_table.push_record[11]
   26.0        func  u_blob.newest_frame[3]               u_blob.u_table.push_record[97]

   13.4        func  u_blob.u_labels.alias_q[19][4]       u_blob.u_labels.alias_q[19][0]
   13.4        shift u_blob.u_labels.alias_q[19][4]       u_blob.u_labels.alias_q[19][0]

The release 1.1 level
---------------------

.. code-block:: text

   SIGNOFF PASS pqi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan shift: 16 chains, 12929 flops, 964 cycles at 10.0 ns
   PASS clock slew func SS: worst 44.5 ps    (TT 36.2, FF 33.2)
   PASS scan enable func SS: worst slew 176.7 ps
   PASS SLVT share: 11.89% of cells, limit 32%
   checks-selftest: every bad input was caught
   signoff pqi: every step passed

Every check of the whole run passed with the figures of the record
"Release 1.1, pqi": setup +37.0 ps at SS, hold +13.6 ps at FF, IR drop
0.92% (VDD) and 0.61% (VSS), mean insertion 461.5 and 460.7 ps at SS and
280.5 and 269.9 ps at FF, 61.0 mW. ``make input-hold`` on the release
layout gives its report of release 1.1: with ideal port drivers one input
misses hold at FF, ``ref_data[29]`` by 2.8 ps.

Figures
-------

.. list-table:: Whole runs of this clone
   :header-rows: 1

   * - figure
     - release 1.1 level (``pqi``)
     - ECO level (``pqi_eco``)
   * - setup slack, SS
     - +37.0 ps
     - +22.8 ps
   * - hold slack, FF
     - +13.6 ps
     - +13.4 ps
   * - mean insertion ``clk``, SS and FF
     - 461.5, 280.5 ps
     - 462.4, 281.0 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 460.7, 269.9 ps
     - 461.6, 270.5 ps
   * - IR drop, VDD and VSS
     - 0.92%, 0.61%
     - 0.92%, 0.61%
   * - power, workload at TT
     - 61.0 mW
     - 61.1 mW
   * - cell area
     - 10,500.6 um2
     - 10,551.0 um2
   * - wire length
     - 536,580 um
     - 560,510 um
   * - cells added, removed, resized, moved
     - none
     - 795, 296, 0, 0
   * - nets rerouted
     - none
     - 1,962

Hand-off views
--------------

``make views`` wrote release 1.1's views again, whose LEF is the reference
of the ECO's. ``make eco-views eco-views-selftest`` wrote and read back the
ECO's views (GDS, LEF, netlists, SDCs, the six models, each against the
ECO layout's own slack):

.. code-block:: text

   PASS model against block, func SS, TT, FF and shift SS, TT, FF
   PASS port timing, func SS: every port fits, tightest margin 19.9 ps
   PASS port timing, shift SS: every port fits, tightest margin 3168.0 ps
   PASS LEF pins: 292 pins and the size 209.196 x 738.99 equal build/pqi/views/pqi.lef
   FAIL LEF pins: 1 differences from build/pqi/views/pqi.lef: ref_data[0] differs   (the self-test's moved pin)

The comparison of both outlines' ECO models for clock insertion is in the
record "Release 1.2, pqi_rev2".

Release run
-----------

``signoff run signoff/pqi_eco.toml --release -j 8 --out
build/signoff/pqi_eco-release`` ran in the same folder from 20:27 UTC, once
both outlines' whole runs had ended, in 27 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 165 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  frozen       6 of 6 items passed, 185 s
   PASS  corners      11 of 11 items passed, 188 s
   PASS  placement    4 of 4 items passed, 188 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  crossings    5 of 5 items passed, 222 s
   PASS  bench        16 of 16 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  exceptions   3 of 3 items passed, 456 s
   PASS  constrained  19 of 19 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 457 s
   PASS  sdc          21 of 21 items passed, 457 s
   PASS  power        4 of 4 items passed, 589 s
   PASS  macros       15 of 15 items passed, 611 s
   PASS  rtl          7 of 7 items passed, 656 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  ir           2 of 2 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1607 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        16 of 16 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with the ones that the
whole run had written to runs/signoff.csv, each within its tolerance, and
found none missing on either side. At a release only the design's own
bench counts for coverage and mutants: lines 99.7% and branches 98.2% of
the patched RTL, mutants 93.3% of all (28 of 30) and 95.0% in control (19
of 20). The three survivors are release 1.1's: the reset term of the
command-edge detector, the reset value of one bit of the active weights,
and ``joined_now[2]``; none is in the new logic.
