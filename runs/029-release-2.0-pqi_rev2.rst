Release 2.0, ``pqi_rev2``
=========================

In the same clone of 5cc7d07 (record "Release 2.0, pqi"), the second
outline's layout was built to GDS while the base outline's whole run went
(01:14 to 01:20), and ``make signoff OUTLINE=pqi_rev2`` started when that
run had ended: the floorplan check on the placed and the final DEF with the
bad cases, the power-source check, the whole run ``signoff run
signoff/pqi_rev2.toml -j 8 --record --out build/signoff/pqi_rev2-full``
(34 minutes, from 01:48), every own check and the self-test. It ended at
02:52 with ``signoff pqi_rev2: every step passed``. ``make views
views-selftest OUTLINE=pqi_rev2``, ``make views-insertion
views-insertion-selftest`` and the release run followed, the release run
after the base outline's. The final DEF is byte for byte that of the
working build.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  crossings    5 of 5 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  electrical   13 of 13 items passed, 332 s
   PASS  slack        36 of 36 items passed, 335 s
   PASS  corners      11 of 11 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  bench        16 of 16 items passed, 380 s
   PASS  macros       15 of 15 items passed, 425 s
   PASS  power        4 of 4 items passed, 673 s
   PASS  gatesim      24 of 24 items passed, 740 s
   PASS  exceptions   3 of 3 items passed, 803 s
   PASS  clocks       16 of 16 items passed, 804 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  sdc          21 of 21 items passed, 804 s
   PASS  rtl          7 of 7 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1055 s
   PASS  routing      6 of 6 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1810 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The goals add the outline's own die area (138,870 um2, at most 138,900) to
the base outline's eleven. The rtl check rests 1,503 of 40,348 compare
points on random cycles.

.. list-table:: Figures of the whole run and the own checks
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.2 (``pqi_rev2_eco``)
   * - setup slack, SS (TT, FF)
     - +43.1 ps (+165.0, +225.2)
     - +59.8 ps
   * - hold slack, FF, mission mode (scan shift)
     - +13.3 ps (+12.2 ps)
     - +13.0 ps
   * - worst setup through the MIN_AREA registers, SS
     - +306.2 ps, ``u_blob.newest_frame[3]`` to ``push_record[14]``
     - not recorded
   * - input hold with ideal drivers, FF
     - +19.9 ps (``axil_wdata[5]``)
     - -3.6 ps (``cam_sof``)
   * - mean insertion ``clk``, SS and FF
     - 456.3, 277.1 ps
     - 457.1, 275.1 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 462.1, 279.9 ps
     - 470.1, 285.8 ps
   * - port registers' spread, SS
     - ``clk`` 9.2 ps, ``axil_clk`` 4.8 ps
     - 15.1, 4.1 ps
   * - clock-path slew, SS / TT / FF
     - 48.4 / 39.2 / 36.2 ps
     - 55.8 / 38.5 / 33.6 ps
   * - scan-enable slew, SS / TT / FF
     - 151.5 / 106.5 / 91.7 ps
     - 160.7 / 124.7 / 110.8 ps
   * - SLVT share of the functional cells (with spares)
     - 14.36% (14.16%)
     - 14.7%
   * - IR drop, VDD and VSS
     - 0.84%, 0.58%
     - 1.06%, 0.55%
   * - power, workload at TT
     - 61.7 mW
     - 61.3 mW
   * - cells placed, cell area
     - 71,527, 10,672 um2
     - 71,374

Own checks: scan shift through all sixteen chains in 975 cycles, clock-path
slew, clock skew, scan enable, SLVT share and input hold all PASS, and the
self-test caught every bad input. The floorplan check passed 85 items on
the placed and on the final DEF, the east edge moved by the strip and the
spare clusters as in the base outline among them.

Hand-off views
--------------

``make views views-selftest OUTLINE=pqi_rev2`` wrote and read back every
view. The LEF's 292 pins and its size equal the digest of release 1.1's
LEF of this outline, every port of the SS model fits (tightest 19.9 ps,
``rec_tready``), and the self-test caught each bad view.

``make views-insertion views-insertion-selftest`` compared both outlines'
models (clock tree paths at the slew of a BUFx2, in ps):

.. code-block:: text

   clock insertion SS
     pqi       clk          33.9      35.3   405.0   463.7
     pqi       axil_clk     35.2      35.8   435.8   466.7
     pqi_rev2  clk          34.2      35.4   417.7   461.9
     pqi_rev2  axil_clk     36.0      36.1   431.4   461.3
     clk min: 12.7 ps between outlines, clk max: 1.7 ps
   PASS clock insertion SS
   PASS clock insertion FF (3.3, 1.2, 3.9 and 4.4 ps between outlines)
   clock insertion comparison rejects a model with clk 20 ps late

Release run
-----------

``signoff run signoff/pqi_rev2.toml --release -j 8 --out
build/signoff/pqi_rev2-release`` ran from 02:52 to 03:23, after the base
outline's:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release only the design's own bench counts: 99.7% of lines and
98.2% of branches, and 93.3% of all mutants and 95.0% in control logic,
with the three survivors of release 1.2.
