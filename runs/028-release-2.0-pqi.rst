Release 2.0, ``pqi``
====================

Commit 5cc7d07 was cloned into an empty folder, with an empty build/, and
``make signoff`` ran there from the RTL at 01:10 UTC on 27 December 2026:
the macro Liberty copies, synthesis, the floorplan with the outline and the
pins from the pin table and the 31 spare clusters from the spare table,
placement with the scan stitch of the chain map, the clock tree with its
padding and the timed macro chains, global routing, detailed routing, the
post-route repair, fill, GDS and the picture (three minutes to GDS), then
the floorplan check on the placed and the final DEF with its three bad
cases, the power-source check, the whole run ``signoff run
signoff/pqi.toml -j 8 --record --out build/signoff/pqi-full`` (34 minutes,
from 01:14), every own check and the own checks' self-test. It ended at
02:21 with ``signoff pqi: every step passed``. ``make views
views-selftest`` and the release run followed in the same folder, one
sign-off run at a time. The final DEF is byte for byte that of the working
build of the same flow.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 294 s
   PASS  corners      11 of 11 items passed, 303 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  crossings    5 of 5 items passed, 362 s
   PASS  grid         7 of 7 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  bench        16 of 16 items passed, 439 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  exceptions   3 of 3 items passed, 726 s
   PASS  constrained  19 of 19 items passed, 726 s
   PASS  clocks       16 of 16 items passed, 726 s
   PASS  sdc          21 of 21 items passed, 727 s
   PASS  power        4 of 4 items passed, 750 s
   PASS  rtl          7 of 7 items passed, 935 s
   PASS  macros       15 of 15 items passed, 1046 s
   PASS  gatesim      24 of 24 items passed, 1096 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  routing      6 of 6 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1657 s
   PASS  drc          3 of 3 items passed, 2042 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure, design and equivalence checks passed with the 1,035 spare
cells, whose logic outputs drive nothing, and none of their items or notes
names a spare. The rtl check proved
38,856 of 40,363 compare points and rests the other 1,507 on 20,000 random
cycles, with ``scan_en`` at 0 and the scan outputs not compared.

.. list-table:: Figures of the whole run and the own checks
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.2 (``pqi_eco``)
   * - setup slack, SS (TT, FF)
     - +52.6 ps (+180.8, +236.6)
     - +22.8 ps
   * - hold slack, FF
     - +11.1 ps
     - +13.4 ps
   * - worst setup through the MIN_AREA registers, SS
     - +310.8 ps, ``u_blob.newest_frame[3]`` to ``push_record[105]``
     - +22.8 ps, ``newest_frame[3]`` to ``push_record[15]``
   * - input hold with ideal drivers, FF
     - +19.7 ps (``ref_data[19]``)
     - -2.2 ps (``ref_data[29]``)
   * - mean insertion ``clk``, SS and FF
     - 453.2, 276.2 ps
     - 462.4, 281.0 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 467.6, 283.8 ps
     - 461.6, 270.5 ps
   * - port registers' spread, SS
     - ``clk`` 11.2 ps, ``axil_clk`` 4.9 ps
     - 10.6, 3.2 ps
   * - clock-path slew, SS / TT / FF
     - 47.7 / 41.6 / 38.7 ps
     - 57.8 / 39.9 / 33.2 ps
   * - scan-enable slew, SS / TT / FF
     - 138.9 / 99.9 / 82.4 ps
     - 176.7 / 121.1 / 93.3 ps
   * - SLVT share of the functional cells (with spares)
     - 12.52% (12.33%)
     - 11.8%
   * - IR drop, VDD and VSS
     - 0.78%, 0.74%
     - 0.92%, 0.61%
   * - power, workload at TT
     - 61.6 mW
     - 61.1 mW
   * - cells placed, cell area
     - 71,637, 10,704 um2
     - 70,802
   * - scan
     - 16 chains, 13,107 flip-flops, the longest 847
     - 12,971 flip-flops, the longest 839

The MIN_AREA paths were read by ``make eco-paths`` with the cells
``u_blob.min_area_*`` and ``u_blob.newest_frame*`` on this run's
parasitics. Synthesized with the rest of the RTL, the close decision is far
from the clock, where the all-layer ECO of release 1.2 had its worst path
there.

Own checks (``make checks`` and ``make checks-selftest`` in ``make
signoff``): scan shift through all sixteen chains in 975 cycles, clock-path
slew, clock skew, scan enable, SLVT share and input hold all PASS, and the
self-test caught every bad input. The floorplan check passed 82 items on
the placed and on the final DEF (every spare cluster as the spare table
gives it, every spare flip-flop on an ungated leaf of its clock) and
rejected all three bad cases.

Hand-off views
--------------

``make views views-selftest`` wrote and read back every view. The LEF's
292 pins and its size equal the digest of release 1.1's LEF, every port of
the SS model fits its budget (tightest 52.4 ps, ``rec_tready``), and the
self-test caught each bad view, the LEF with one pin moved by a grid step
among them. The comparison of both outlines' models for clock insertion is
in the record "Release 2.0, pqi_rev2".

Release run
-----------

``signoff run signoff/pqi.toml --release -j 8 --out
build/signoff/pqi-release`` ran from 02:22 to 02:52:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release only the design's own bench counts: 99.7% of lines and
98.2% of branches, and 93.3% of all mutants and 95.0% in control logic,
with the three survivors of release 1.2.
