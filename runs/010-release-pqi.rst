Release 1.0, ``pqi``
====================

Commit 5a732c9 was cloned into an empty folder, with an empty build/, and
``make signoff`` ran there from the RTL: synthesis, floorplan, placement with
scan stitching, clock tree, global routing with the second repair of the
test nets (record "Release 1.0, pqi_rev2"), detailed routing, the post-route repair stage, fill,
GDS and pictures, then the floorplan check and its bad cases, the
power-source check, the whole run ``signoff run signoff/pqi.toml -j 8
--record --out build/signoff/pqi-full``, every own check (``make checks``)
and the own checks' self-test (``make checks-selftest``). It started at
02:26 UTC on 26 December 2026; synthesis and layout to GDS took three
minutes, the sign-off run 28. ``make views`` and ``make congestion-picture``
also ran in the same folder, and the release run is at the end of this
record. The same steps on commit 66f4103, an hour earlier, gave the same
verdict and the figures in the last column below; the second outline failed
there (record "Release 1.0, pqi_rev2").

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  bench        16 of 16 items passed, 225 s
   PASS  grid         7 of 7 items passed, 246 s
   PASS  crossings    5 of 5 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 349 s
   PASS  exceptions   3 of 3 items passed, 486 s
   PASS  clocks       16 of 16 items passed, 486 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  sdc          21 of 21 items passed, 487 s
   PASS  power        4 of 4 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 715 s
   PASS  macros       15 of 15 items passed, 837 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  routing      6 of 6 items passed, 944 s
   PASS  rtl          7 of 7 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1660 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 311 of the die's 1,554 windows, as the command draws
them; 147,005 markers lie in 15 rules that stock blocks break too and are
not judged. LVS traced the GDS's metal and vias to the cells' pins (the kit
has no LVS deck, and the macros are black boxes). The rtl check proved
38,696 of 40,190 compare points and rests the other 1,494 on 20,000 random cycles.
The macros' timing and power views are typical only, so slack on paths
through them, power and IR drop are estimates.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - 5a732c9 (release)
     - 66f4103
   * - setup slack, SS
     - +46.9 ps (TT +164.8, FF +222.1)
     - +45.9 ps
   * - hold slack, FF
     - +13.6 ps (both modes)
     - +13.6 ps
   * - shift mode at SS
     - setup +5,945 ps to a register or gate, +3,335 ps to an output
       (``rst_n`` to ``ref_ready``); hold +34.3 ps
     - +5,947, +3,339, +34.2 ps
   * - max slew, SS
     - worst 257.8 ps of 320, no pin over
     - 288.1 ps (a clock gate's test enable)
   * - clock-path slew at the register pins (sign-off, TT)
     - 32.0 ps of 60
     - 32.0 ps
   * - port register spread, SS
     - 13.5 ps of 46.3
     - 13.8 ps
   * - static IR drop
     - VDD 0.96%, VSS 2.15% of 3% (at a ``u_blob.u_table`` macro)
     - the same
   * - power, workload run at TT
     - 124.7 mW (macros 91.1 mW from the specification's figures)
     - 124.7 mW
   * - wire length
     - 536,089 um, 570,875 vias, nothing above M7
     - 536,113 um
   * - cell area
     - 10,419.7 um2, 69,272 placed cells
     - 10,419.7 um2
   * - die
     - 154,594 um2 (goal at most 154,600)
     - the same
   * - coverage, own bench alone
     - lines 99.7%, branches 98.2%
     - the same
   * - mutants, own bench alone
     - 93.3% of all, 95.0% in control
     - the same

Own checks
----------

From the same ``make signoff``, on the final DEF with this run's parasitics:

.. code-block:: text

   PASS scan shift: 16 chains, 12929 flops, 964 cycles at 10.0 ns
   PASS clock slew func SS: worst 44.5 ps
   PASS clock slew func TT: worst 36.4 ps
   PASS clock slew func FF: worst 33.4 ps
   PASS clock slew shift SS: worst 44.5 ps
   PASS clock slew shift TT: worst 36.4 ps
   PASS clock slew shift FF: worst 33.4 ps
   PASS clock skew func SS   (clk mean 367.1 ps, skew 24.3, ports 13.5; axil_clk mean 392.3, skew 6.7, ports 3.4)
   PASS clock skew func TT   (clk mean 275.0 ps, skew 17.9, ports 9.1; axil_clk mean 288.1, skew 8.5, ports 3.9)
   PASS clock skew func FF   (clk mean 222.7 ps, skew 16.6, ports 7.3; axil_clk mean 229.7, skew 9.3, ports 3.8)
   PASS scan enable func SS: worst slew 176.8 ps   (widest net 229.3 um, largest load 50.0 fF)
   PASS scan enable func TT: worst slew 121.1 ps
   PASS scan enable func FF: worst slew 93.4 ps
   PASS scan enable shift SS: worst slew 176.8 ps
   PASS scan enable shift TT: worst slew 121.1 ps
   PASS scan enable shift FF: worst slew 93.4 ps
   PASS SLVT share: 13.01% of cells, limit 32%
   checks-selftest: every bad input was caught
   signoff pqi: every step passed

The floorplan check passed 29 of 29 items, and rejected its two bad cases
(14 items fail on the bad base outline, 8 on the bad second outline).

Worst paths
-----------

From ``python3 scripts/worst_paths.py build/signoff/pqi-full``:

.. code-block:: text

   slack (ps)  mode   group  start point                                   end point
   46.9        func   clk    u_vfilter.kernel[134]                         u_vfilter.g_channel[2].u_fir.g_mult[1].u_mult.low_product[18]
   47.2        func   clk    u_hfilter.g_channel[0].u_fir.result[0]        u_score.g_channel[0].u_square.low_product[20]
   55.9        func   clk    u_hfilter.g_channel[0].u_fir.g_mult[2]
                             .u_mult.high_product[0]                       ...u_mult.product[27]
   56.4        func   clk    rec_tready                                    u_recout.rec_tdata[25]
   56.9        func   clk    rec_tready                                    u_recout.rec_tdata[17]

   13.6        func   clk    u_score.valid_pipe[2]                         u_score.valid_pipe[3]
   13.6        shift  clk    u_score.valid_pipe[2]                         u_score.valid_pipe[3]
   13.9        func   clk    u_score.col_pipe[0][5]                        u_score.sol_pipe[2]
   13.9        shift  clk    u_score.col_pipe[0][5]                        u_score.sol_pipe[2]
   14.2        func   clk    u_blob.u_labels.reached_q[93]                 u_blob.u_labels.absorbed_now_q[102]

The worst path is that of the record "Clock-path slew, the scan-enable
tree and the test pins" and of commit 66f4103, 1 ps better; the
second of those (``u_hfilter.window_sol[3]``, 46.0 ps) is no longer among
the five. Next on the worst setup path: the kernel weight
changes only at the frame start that takes a commit, so a two-cycle path
from the weights with its proof, or moving the multiplier's split by a few
bits, would gain most. The hold paths sit at the repair margin less what
routing took and need nothing.

Hand-off views
--------------

``make views`` wrote and read back every view (GDS; LEF of cell ``pqi``,
209.196 x 738.990 um; both netlists against the DEF's components; both SDCs
standalone; the six timing models, each against the block's own slack).
Port timing at SS from the models, with the budgets:

.. code-block:: text

   tightest port    dir     budget  clock     margin (ps)  own SDC
   axil_awaddr[7]   input   1020    axil_clk  457.9        483.3
   axil_rdata[5]    output  1020    axil_clk  478.5        504.5
   cam_valid        input    330    clk       184.1        197.2
   rec_tready       input    460    clk        22.7         44.0
   rec_tvalid       output   460    clk       151.4        159.5
   ref_data[0]      input    330    clk       213.6        227.0
   ref_ready        output   330    clk       184.3        193.5
   scan_in[11]      input    330    clk       258.8        272.0
   scan_out[5]      output   330    clk       315.6        354.4
   PASS port timing, func SS: every port fits, tightest margin 22.7 ps
   PASS port timing, shift SS: every port fits, tightest margin 3245.7 ps

``make views-selftest``, run afterwards in the same folder, caught each
of its four bad views (a slow output arc, a truncated model, the SS model
read at FF, an obstruction on M8).

``make input-hold`` on the same layout: with ideal port drivers, six inputs
miss hold at FF, the worst ``ref_data[8]`` by 6.0 ps, so the integration
notes ask the chip to drive every input through at least a BUFx2.

The congestion picture of the global route (the picture pqi_congestion.png among the
documents' images, ``make congestion-picture``) is drawn from a global route that the picture
step repeats: 5.71% of the routing resource used and no overflow, where the
flow's own global route read 5.58% and no overflow. The busiest spots are in
the centre channel, where the filters sit, and in the blob extractor's band
at the south edge.

Release run
-----------

``signoff run signoff/pqi.toml --release -j 8 --out
build/signoff/pqi-release`` ran in the same folder after ``make signoff``,
in 28 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 169 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  corners      11 of 11 items passed, 183 s
   PASS  crossings    5 of 5 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  bench        16 of 16 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 357 s
   PASS  exceptions   3 of 3 items passed, 496 s
   PASS  constrained  19 of 19 items passed, 496 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  sdc          21 of 21 items passed, 496 s
   PASS  macros       15 of 15 items passed, 623 s
   PASS  power        4 of 4 items passed, 631 s
   PASS  gatesim      24 of 24 items passed, 690 s
   PASS  rtl          7 of 7 items passed, 745 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  routing      6 of 6 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 1686 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with the ones that the
whole run had written to runs/signoff.csv, each within its tolerance, and
found none missing on either side. At a release
only the design's own bench counts, so three mutants survive there (the
command-edge detector's reset term, which the second bench's ``clears`` run
kills, the active weights' reset value, and ``joined_now[2]``), and the
mutant check passes at 93.3% of all and 95.0% in control.
