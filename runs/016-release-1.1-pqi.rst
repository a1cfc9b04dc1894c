Release 1.1, ``pqi``
====================

Commit dfc1fad was cloned into an empty folder, with an empty build/, and
``make signoff`` ran there from the RTL at 09:36 UTC on 26 December 2026:
the macro Liberty copies, synthesis, floorplan, placement with the scan
stitch of the pin table's chain map, the clock tree with its insertion
padding and the macro trim, global routing with the padding's trim and the
second repair of the test nets, detailed routing, the post-route repair
stage, fill, GDS and pictures, then the floorplan check and its bad cases,
the power-source check, the whole run ``signoff run signoff/pqi.toml -j 8
--record --out build/signoff/pqi-full``, every own check and the own
checks' self-test. Synthesis and layout to GDS took two minutes, the
sign-off run 28. ``make views``, ``make input-hold`` and the release run
followed in the same folder.

Two candidates came before it. A clone of e73b7c5 stopped in the sign-off
run, whose netlist reader refused a padding buffer named like its output
net (``clock_pad_axil_clk_0``). Commit d149c2c renamed the buffers, and its
whole runs of both outlines and the release run of ``pqi`` passed, but its
models failed ``make views-insertion`` by 67 ps on the earliest ``clk``
insertion, because of one early macro of ``pqi_rev2`` (record "One clock
insertion for both outlines"). dfc1fad trims the macros' clock pins and
lowers the insertion target by 5 ps.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  corners      11 of 11 items passed, 188 s
   PASS  bench        16 of 16 items passed, 237 s
   PASS  crossings    5 of 5 items passed, 250 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  exceptions   3 of 3 items passed, 508 s
   PASS  constrained  19 of 19 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 508 s
   PASS  sdc          21 of 21 items passed, 508 s
   PASS  power        4 of 4 items passed, 516 s
   PASS  macros       15 of 15 items passed, 520 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  rtl          7 of 7 items passed, 784 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  routing      6 of 6 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1668 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the die area, the throughput, the IR drop of 1.5% and the
eight clock insertion bounds. The DRC deck ran on 311 of the die's 1,554
windows, as the command draws them, and 146,961 markers lie in 14 rules
that stock blocks break too and are not judged. LVS traced the GDS's metal
and vias to the cells' pins. The rtl check proved 38,692 of 40,190 compare
points and rests the other 1,498 on 20,000 random cycles.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - setup slack, SS
     - +37.0 ps (TT +163.8, FF +221.9)
     - +46.9 ps
   * - hold slack, FF
     - +13.6 ps
     - +13.6 ps
   * - shift mode at SS
     - setup +3,348 ps, hold +34.1 ps
     - +3,335 ps, +34.3 ps
   * - max slew, SS
     - 271.8 ps of 320 (``rebuffer1963/A``), load 11.7 fF of 23.04
     - 257.8 ps
   * - mean clock insertion, ``clk`` and ``axil_clk``
     - 461.5 and 460.7 ps at SS, 280.5 and 269.9 ps at FF
     - 367.1 and 392.3 ps, 222.7 and 229.7 ps
   * - clock-path slew at the register pins (sign-off)
     - 32.0 ps of 60
     - 32.0 ps
   * - static IR drop
     - VDD 0.92%, VSS 0.61% (goal 1.5%)
     - VDD 0.96%, VSS 2.15%
   * - power, workload run at TT
     - 61.0 mW (macros 27.2 mW)
     - 124.7 mW (macros 91.1 mW)
   * - wire length
     - 536,580 um, 575,472 vias
     - 536,089 um
   * - cells
     - 70,303 placed, 10,500.6 um2
     - 69,272, 10,419.7 um2
   * - coverage and mutants, own bench alone
     - lines 99.7%, branches 98.2%; mutants 93.3% and 95.0%
     - the same

The placement up to the clock tree is release 1.0's, since the stitch
reproduces its chains exactly. From the tree on, the ten padding buffers,
the 14 macro trim buffers and the macros hung from the padded tree change
what the repairs see, and the worst setup slack came out 9.9 ps lower, on
the path from the horizontal filter into the score's squarer.

Own checks
----------

.. code-block:: text

   floorplan check: 45 passed, 0 failed (scan/chain[0] to [15] as in the pin table)
   floorplan check rejects pqi_bad: 30 items fail
   floorplan check rejects pqi_rev2_bad: 26 items fail
   PASS scan shift: 16 chains, 12929 flops, 964 cycles at 10.0 ns
   PASS clock slew func SS: worst 44.5 ps    (TT 36.2, FF 33.2; shift mode the same)
   PASS clock skew func SS   (clk mean 461.5 ps, skew 21.5, ports 11.5; axil_clk mean 460.7, skew 7.1, ports 2.7)
   PASS clock skew func TT   (clk mean 346.0 ps, skew 16.3, ports 7.5; axil_clk mean 338.7, skew 8.8, ports 3.2)
   PASS clock skew func FF   (clk mean 280.5 ps, skew 15.3, ports 5.9; axil_clk mean 269.9, skew 9.7, ports 3.1)
   PASS scan enable func SS: worst slew 176.7 ps   (TT 121.1, FF 93.3; widest net 229.3 um, load 50.0 fF)
   PASS SLVT share: 11.89% of cells, limit 32%
   checks-selftest: every bad input was caught
   signoff pqi: every step passed

The macros' clock pins lie at 447.8 to 472.5 ps at SS, within 14 ps of the
registers' mean. ``clk`` to ``axil_clk`` hold at FF is 52.8 ps, and
``axil_clk`` to ``clk`` hold 20.9 ps.

Worst paths
-----------

From ``python3 scripts/worst_paths.py build/signoff/pqi-full``:

.. code-block:: text

   slack (ps)  mode   start point                                   end point
   37.0        func   u_hfilter.g_channel[2].u_fir.result[1]        u_score.g_channel[2].u_square.high_product[21]
   40.7        func   u_score.weights[21]                           u_score.g_channel[2].u_weight.high_product[33]
   40.8        func   u_hfilter.g_channel[2].u_fir.result[3]        u_score.g_channel[2].u_square.low_product[20]
   41.1        func   u_hfilter.kernel[85]                          u_hfilter.g_channel[1].u_fir.g_mult[2].u_mult.low_product[20]
   41.6        func   u_vfilter.g_channel[0].u_fir.folded[2][4]     u_vfilter.g_channel[0].u_fir.g_mult[2].u_mult.high_product[18]

   13.6        func   u_score.valid_pipe[2]                         u_score.valid_pipe[3]
   13.6        shift  u_score.valid_pipe[2]                         u_score.valid_pipe[3]
   13.9        func   u_linebuf.g_bank[1].g_slot[3].read_register[31]  ...read_register[26]

The setup paths are the multipliers of the filters and the score, as in
release 1.0, and the next step there is the same: a two-cycle path from the
kernel weights, which change only at a committed frame start, with its
proof. The hold paths sit near the repair margin less what routing took.

Hand-off views
--------------

``make views`` wrote and read back every view and passed (GDS, LEF,
netlists, SDCs, the six models each against the block's own slack). Port
timing at SS from the models:

.. code-block:: text

   PASS port timing, func SS: every port fits, tightest margin 19.6 ps   (rec_tready; 40.2 ps under the block's own SDC)
   PASS port timing, shift SS: every port fits, tightest margin 3246.7 ps

The comparison of both outlines' models for clock insertion is in the
record "Release 1.1, pqi_rev2". ``make input-hold``: with ideal port
drivers one input misses hold at FF, ``ref_data[29]`` by 2.8 ps.

Release run
-----------

``signoff run signoff/pqi.toml --release -j 8 --out
build/signoff/pqi-release`` ran in the same folder from 10:33 UTC, once
both whole runs had ended, in 30 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        36 of 36 items passed, 179 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  crossings    5 of 5 items passed, 210 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  bench        16 of 16 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 549 s
   PASS  constrained  19 of 19 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 550 s
   PASS  sdc          21 of 21 items passed, 550 s
   PASS  macros       15 of 15 items passed, 554 s
   PASS  power        4 of 4 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 671 s
   PASS  rtl          7 of 7 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  routing      6 of 6 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1772 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with the ones that the whole
run had written to runs/signoff.csv, each within its tolerance, and found
none missing on either side. At a release only the design's own bench
counts for coverage and mutants, and both passed on it.
