Release 1.1, ``pqi_rev2``
=========================

In the same clone of commit dfc1fad as the record "Release 1.1, pqi", the
second outline's layout was built to GDS at 09:39 UTC (two minutes), and
``make signoff OUTLINE=pqi_rev2`` started at 10:06, once the base outline's
sign-off run had ended: the floorplan check and its bad cases, the
power-source check, the whole run ``signoff run signoff/pqi_rev2.toml -j 8
--record --out build/signoff/pqi_rev2-full`` (27 minutes), every own check
and the own checks' self-test. ``make views OUTLINE=pqi_rev2``, ``make
input-hold OUTLINE=pqi_rev2``, ``make views-insertion`` and the release run
followed in the same folder.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  corners      11 of 11 items passed, 237 s
   PASS  crossings    5 of 5 items passed, 271 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  bench        16 of 16 items passed, 382 s
   PASS  exceptions   3 of 3 items passed, 522 s
   PASS  constrained  19 of 19 items passed, 522 s
   PASS  clocks       16 of 16 items passed, 522 s
   PASS  sdc          21 of 21 items passed, 523 s
   PASS  power        4 of 4 items passed, 553 s
   PASS  macros       15 of 15 items passed, 590 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  gatesim      24 of 24 items passed, 836 s
   PASS  rtl          7 of 7 items passed, 904 s
   PASS  routing      6 of 6 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1604 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqi_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are both die areas, the throughput, the IR drop of 1.5% and the
eight clock insertion bounds. The DRC deck ran on 282 of the die's 1,406
windows, and 133,645 markers lie in 13 rules that stock blocks break too.
The rtl check rests 1,490 of 40,190 compare points on 20,000 random cycles.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - setup slack, SS
     - +59.8 ps (TT +181.6, FF +235.9)
     - +33.3 ps
   * - hold slack, FF
     - +13.0 ps
     - +10.8 ps, into a macro
   * - shift mode at SS
     - setup +3,311 ps, hold +33.5 ps
     - setup +3,339 ps, hold +33.9 ps
   * - max slew, SS
     - 275.1 ps of 320 (``u_linebuf._5174_/A``), load 11.7 fF
     - 256.0 ps
   * - mean clock insertion, ``clk`` and ``axil_clk``
     - 456.6 and 468.7 ps at SS, 274.8 and 284.9 ps at FF
     - 443.8 and 339.4 ps, 268.1 and 204.2 ps
   * - static IR drop
     - VDD 1.06%, VSS 0.55% (goal 1.5%)
     - VDD 1.01%, VSS 2.51%
   * - power, workload run at TT
     - 61.2 mW (macros 27.1 mW)
     - 125.5 mW
   * - wire length
     - 539,538 um, 580,293 vias
     - 546,700 um
   * - cells
     - 70,928 placed, 10,576.6 um2
     - 73,062, 10,752.5 um2

The new stitch changed this outline's placement (record "The scan chain
map"), and with it the builder's tree, whose unpadded ``clk`` insertion
came out 54 ps shorter on the placement estimate. The layout has 2,134
fewer cells than release 1.0's, 7,162 um less wire and 26.5 ps more setup
margin.

Own checks
----------

.. code-block:: text

   floorplan check: 48 passed, 0 failed (scan/chain[0] to [15] as in the pin table, pins as in the base)
   floorplan check rejects pqi_bad: 30 items fail
   floorplan check rejects pqi_rev2_bad: 26 items fail
   PASS scan shift: 16 chains, 12929 flops, 964 cycles at 10.0 ns
   PASS clock slew func SS: worst 44.3 ps    (TT 36.7, FF 33.6; shift mode the same)
   PASS clock skew func SS   (clk mean 456.6 ps, skew 31.2, ports 15.8; axil_clk mean 468.7, skew 12.2, ports 5.1)
   PASS clock skew func TT   (clk mean 340.4 ps, skew 22.6, ports 11.7; axil_clk mean 351.5, skew 8.6, ports 3.0)
   PASS clock skew func FF   (clk mean 274.8 ps, skew 20.6, ports 9.8; axil_clk mean 284.9, skew 9.6, ports 3.0)
   PASS scan enable func SS: worst slew 159.6 ps   (TT 124.7, FF 110.8; widest net 193.6 um, load 55.0 fF)
   PASS SLVT share: 14.71% of cells, limit 32%
   checks-selftest: every bad input was caught
   signoff pqi_rev2: every step passed

The macros' clock pins lie at 446.2 to 478.5 ps at SS, within 22 ps of the
registers' mean; the macro that release candidate d149c2c clocked 115 ps
early took eight trim buffers. ``clk`` to ``axil_clk`` hold at FF is
41.6 ps, and ``axil_clk`` to ``clk`` hold 25.0 ps.

Worst paths
-----------

From ``python3 scripts/worst_paths.py build/signoff/pqi_rev2-full``:

.. code-block:: text

   slack (ps)  mode   start point                                                   end point
   59.8        func   u_vfilter.g_channel[0].u_fir.g_mult[4].u_mult.low_product[6]  ...u_mult.product[24]
   60.8        func   u_hfilter.kernel[98]                                          u_hfilter.g_channel[1].u_fir.g_mult[3].u_mult.low_product[20]
   60.9        func   u_hfilter.g_channel[2].u_fir.g_mult[4].u_mult.high_product[0] ...u_mult.product[26]

   13.0        func   u_blob.u_labels.absorbed_now_q[89]                            u_score.col_pipe[4][11]
   13.6        func   u_blob.u_labels.done_first[2]                                 u_blob.u_runs.g_list[0].u_list.u_macro
   13.8        func   u_blob.u_runs.stop_strong_q                                   u_blob.u_runs.ev_join_label[1]

Hand-off views
--------------

``make views OUTLINE=pqi_rev2`` wrote and read back every view and passed
(GDS, LEF, netlists, SDCs, the six models each against the block's own
slack). Port timing at SS from the models:

.. code-block:: text

   PASS port timing, func SS: every port fits, tightest margin 54.3 ps   (rec_tready; 74.9 ps under the block's own SDC)
   PASS port timing, shift SS: every port fits, tightest margin 3227.1 ps

With both outlines' views written, ``make views-insertion`` compared their
clock tree paths, and ``make views-insertion-selftest`` saw the comparison
reject a model with ``clk`` 20 ps late:

.. code-block:: text

   clock insertion SS: clock tree paths at the slew of a BUFx2_ASAP7_75t_R, outlines within 15 ps
     outline   clock     slew_ps driver_ps  min_ps  max_ps
     pqi       clk          33.8      35.3   422.7   469.8
     pqi       axil_clk     35.1      35.8   433.3   458.1
     pqi_rev2  clk          34.3      35.4   416.5   472.5
     pqi_rev2  axil_clk     34.0      35.3   434.3   466.3
     clk min: 6.2 ps between outlines
     clk max: 2.7 ps between outlines
     axil_clk min: 1.0 ps between outlines
     axil_clk max: 8.2 ps between outlines
   PASS clock insertion SS
   clock insertion FF: clock tree paths at the slew of a BUFx2_ASAP7_75t_R, outlines within 15 ps
     outline   clock     slew_ps driver_ps  min_ps  max_ps
     pqi       clk          15.2      17.2   258.1   284.9
     pqi       axil_clk     15.7      17.5   253.0   269.7
     pqi_rev2  clk          15.4      17.3   252.4   293.7
     pqi_rev2  axil_clk     15.3      17.3   265.6   284.1
     clk min: 5.7 ps between outlines
     clk max: 8.9 ps between outlines
     axil_clk min: 12.7 ps between outlines
     axil_clk max: 14.3 ps between outlines
   PASS clock insertion FF

The models of release candidate d149c2c had failed this comparison by
67.2 ps on the earliest ``clk`` path (record "One clock insertion for both
outlines"). ``make input-hold OUTLINE=pqi_rev2``: with ideal port drivers
three inputs miss hold at FF, the worst ``cam_sof`` by 3.1 ps.


Release run
-----------

``signoff run signoff/pqi_rev2.toml --release -j 8 --out
build/signoff/pqi_rev2-release`` ran in the same folder from 11:03 UTC,
after the base outline's release run, in 28 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  electrical   13 of 13 items passed, 169 s
   PASS  slack        36 of 36 items passed, 173 s
   PASS  corners      11 of 11 items passed, 175 s
   PASS  bench        16 of 16 items passed, 219 s
   PASS  crossings    5 of 5 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  macros       15 of 15 items passed, 429 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  constrained  19 of 19 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 546 s
   PASS  sdc          21 of 21 items passed, 546 s
   PASS  power        4 of 4 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 724 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  routing      6 of 6 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1666 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with the ones that the whole
run had written to runs/signoff.csv, each within its tolerance, and found
none missing on either side.
