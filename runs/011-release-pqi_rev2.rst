Release 1.0, ``pqi_rev2``
=========================

The second outline's first whole sign-off run, from a clean checkout, failed
on max slew. This record gives that run, the cause, the fix, and the runs of
the fixed commit for both outlines.

First run: commit 66f4103
-------------------------

Commit 66f4103 was cloned into an empty folder, where ``make signoff`` (the
base, as in the record "Release 1.0, pqi") and then ``make signoff OUTLINE=pqi_rev2`` ran
from the RTL. The second outline's whole run ``signoff run
signoff/pqi_rev2.toml -j 8 --record`` passed 26 checks and failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 257 s
           fail slew/func/SS: 5 pins over; worst u_linebuf.g_bank[0].g_slot[6].u_read_gate.u_icg/SE 0.3564 ns (at most 0.32), u_linebuf.g_bank[1].g_slot[6].u_read_gate.u_icg/SE 0.3558 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; worst u_linebuf.g_bank[0].g_slot[6].u_read_gate.u_icg/SE 0.3564 ns (at most 0.32), u_linebuf.g_bank[1].g_slot[6].u_read_gate.u_icg/SE 0.3558 ns (at most 0.32)
   SIGNOFF FAIL pqi_rev2 (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed on that layout (clock-path slew 45.6, 36.3 and
33.4 ps at SS, TT and FF; scan-enable worst slew 151.7 ps at SS, widest
net 202.3 um, largest load 52.3 fF; SLVT share 10.73%).

Diagnosis
~~~~~~~~~

A timer session on the final DEF with the run's SS parasitics showed one
net behind all five pins:

.. code-block:: text

   Net net325   wire 29.7 fF, pins 1.3 to 1.6 fF
   driver  rebuffer325/Y        INVx1_ASAP7_75t_SL  (95, 570)
   loads   u_linebuf.g_bank[0].g_slot[6].u_read_gate.u_icg/SE  (147, 495)
           u_linebuf.g_bank[0].g_slot[7].u_read_gate.u_icg/SE  (147, 603)
           u_linebuf.g_bank[1].g_slot[6].u_read_gate.u_icg/SE  (158, 508)
           u_linebuf.g_bank[1].g_slot[7].u_read_gate.u_icg/SE  (148, 599)
   slew    356.4, 355.8, 348.6, 348.6 ps at the gates, 343.2 ps at the driver

It is a branch of the ``test_mode`` tree to four line-buffer read clock
gates, driven by a single-strength inverter over a wire that spans 108 um
in height. The inverter was placed and sized in the repair after the last
global placement, which sees ``test_mode`` switching (record "Clock-path slew, the scan-enable tree and the test
pins"), and kept its
size and place in every later stage (the placed, clock-tree, routed and
final DEFs all hold it as INVx1 at the same place). Every later repair runs
under the mission-mode constraints, which hold ``test_mode`` and ``scan_en``
constant, so no repair looked at the net again once the clock tree had
placed its gates and the router had drawn its wire. In the base outline the
same kind of net was the worst pin of the run too, at 0.288 ns.

Fix
~~~

After global routing, a second repair of slew and load now runs with
``test_mode`` and ``scan_en`` switching, on the global routes' parasitics,
with the same 20% margins; the changed cells are legalized, their nets
routed again incrementally, and both pins held constant again for the rest
of the flow (commit 5a732c9). Timing repair is not run in that state,
because with ``test_mode`` free the reset pins would reach every register
through the synchronizer bypass within the mission clock.

On layouts built from that commit in experiment folders, the repair found
one slew violation in ``pqi`` and two in ``pqi_rev2`` and inserted one
buffer in each. ``signoff run --only electrical,slack`` on them:

.. list-table::
   :header-rows: 1

   * - layout
     - worst slew at SS
     - setup, SS
     - hold, FF
   * - ``pqi``, 66f4103
     - 0.288 ns (a clock gate's test enable)
     - +45.9 ps
     - +13.6 ps
   * - ``pqi``, 5a732c9
     - 0.258 ns
     - +46.9 ps
     - +13.6 ps
   * - ``pqi_rev2``, 66f4103
     - 0.356 ns, 5 pins over
     - +33.5 ps
     - +10.8 ps
   * - ``pqi_rev2``, 5a732c9
     - 0.256 ns
     - +33.3 ps
     - +10.8 ps

Release 1.0: commit 5a732c9
---------------------------

Commit 5a732c9 was cloned into an empty folder, where ``make signoff``
(record "Release 1.0, pqi") and ``make signoff OUTLINE=pqi_rev2`` ran from the RTL, each with
its whole run, every own check and their self-test; ``make views`` ran for
both. The second outline's whole run ``signoff run signoff/pqi_rev2.toml
-j 8 --record --out build/signoff/pqi_rev2-full`` took 28 minutes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  crossings    5 of 5 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  bench        16 of 16 items passed, 340 s
   PASS  power        4 of 4 items passed, 425 s
   PASS  exceptions   3 of 3 items passed, 512 s
   PASS  constrained  19 of 19 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 513 s
   PASS  sdc          21 of 21 items passed, 513 s
   PASS  macros       15 of 15 items passed, 772 s
   PASS  ir           2 of 2 items passed, 831 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  rtl          7 of 7 items passed, 878 s
   PASS  routing      6 of 6 items passed, 1160 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 1689 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqi_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check holds the die to both outlines' goals (at most 154,600 and
at most 138,900 um2). The DRC deck ran on 282 of the die's 1,406 windows, as
the command draws them; 133,753 markers lie in 14 rules that stock blocks
break too. The rtl check rests 1,495 of 40,190 compare points on 20,000
random cycles. Slack through the macros, power and IR drop are estimates, as
in the record "Release 1.0, pqi".

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - ``pqi_rev2``, 5a732c9
     - ``pqi``, 5a732c9
   * - setup slack, SS
     - +33.3 ps (TT +172.9, FF +226.6)
     - +46.9 ps
   * - hold slack, FF
     - +10.8 ps, into a macro (an estimate); +13.6 ps between registers
     - +13.6 ps
   * - shift mode at SS
     - setup +5,938 ps to a register, +3,339 ps to an output; hold +33.9 ps
     - +5,945, +3,335, +34.3 ps
   * - max slew, SS
     - 256.0 ps of 320
     - 257.8 ps
   * - clock-path slew at the register pins (sign-off, TT)
     - 30.8 ps of 60
     - 32.0 ps
   * - port register spread, SS
     - 15.1 ps of 46.3
     - 13.5 ps
   * - static IR drop
     - VDD 1.01%, VSS 2.51% (at the record FIFO's macro)
     - 0.96%, 2.15%
   * - power, workload run at TT
     - 125.5 mW
     - 124.7 mW
   * - wire length
     - 546,700 um, 591,434 vias
     - 536,089 um
   * - cell area, placed cells
     - 10,752.5 um2, 73,062
     - 10,419.7 um2, 69,272
   * - die
     - 138,871 um2, 50.3% placed utilization
     - 154,594 um2, 44.9%

Own checks
~~~~~~~~~~

From the same ``make signoff OUTLINE=pqi_rev2``, on the final DEF with this
run's parasitics:

.. code-block:: text

   PASS scan shift: 16 chains, 12929 flops, 964 cycles at 10.0 ns
   PASS clock slew func SS: worst 45.8 ps
   PASS clock slew func TT: worst 36.4 ps
   PASS clock slew func FF: worst 33.4 ps
   PASS clock slew shift SS: worst 45.8 ps
   PASS clock slew shift TT: worst 36.4 ps
   PASS clock slew shift FF: worst 33.4 ps
   PASS clock skew func SS   (clk mean 443.8 ps, skew 27.3, ports 12.5; axil_clk mean 339.4, skew 9.0, ports 4.4)
   PASS clock skew func TT   (clk mean 331.7 ps, skew 21.1, ports 9.8; axil_clk mean 253.0, skew 10.3, ports 5.7)
   PASS clock skew func FF   (clk mean 268.1 ps, skew 23.1, ports 11.5; axil_clk mean 204.2, skew 11.2, ports 6.2)
   PASS scan enable func SS: worst slew 151.7 ps
   PASS scan enable func TT: worst slew 124.5 ps
   PASS scan enable func FF: worst slew 112.6 ps
   PASS scan enable shift SS: worst slew 151.7 ps
   PASS scan enable shift TT: worst slew 124.5 ps
   PASS scan enable shift FF: worst slew 112.6 ps
   PASS SLVT share: 10.73% of cells, limit 32%
   checks-selftest: every bad input was caught
   signoff pqi_rev2: every step passed

.. list-table:: Scan-enable tree of ``pqi_rev2``, before and after the regroup (both modes alike)
   :header-rows: 1

   * - layout
     - corner
     - worst slew (ps)
     - widest net (um, half perimeter)
     - largest load (fF)
   * - record "M7 pitch and the scan-enable tree"
     - SS
     - 750.7
     - 773.5 (a leaf net, 24 flops)
     - 113.5
   * - 5a732c9
     - SS
     - 151.7
     - 202.3
     - 52.4
   * - 5a732c9
     - TT
     - 124.5
     - 202.3
     - 53.0
   * - 5a732c9
     - FF
     - 112.6
     - 202.3
     - 54.1

That record measured SS only. The ``clk`` tree of this outline is 77 ps deeper
at SS than the base's, and its mean arrival lies 104 ps after
``axil_clk``'s, where the base's lies 25 ps before it. Both clocks are
timed together from one edge at the pins, so every crossing has this in its
slack; the integration notes give the figures to the chip.

The floorplan check passed every item on the second outline, those that it
owes the chip among them (north and south pins at the base's places, layers
and sizes; reference pins in the base's order and at the base's heights on
the moved east edge; the east edge moved by the strip along the full
height), and the bad second outline failed 8 items.

Worst paths
~~~~~~~~~~~

From ``python3 scripts/worst_paths.py build/signoff/pqi_rev2-full``:

.. code-block:: text

   slack (ps)  mode   group  start point                                   end point
   33.3        func   clk    u_hfilter.kernel[91]                          u_hfilter.g_channel[1].u_fir.g_mult[2].u_mult.high_product[20]
   34.9        func   clk    u_hfilter.kernel[91]                          u_hfilter.g_channel[1].u_fir.g_mult[2].u_mult.high_product[19]
   35.7        func   clk    u_vfilter.g_channel[0].u_fir.g_mult[4]
                             .u_mult.low_product[6]                        ...u_mult.product[24]
   39.4        func   clk    u_vfilter.kernel[115]                         u_vfilter.g_channel[1].u_fir.g_mult[4].u_mult.high_product[18]
   40.2        func   clk    u_hfilter.kernel[111]                         u_hfilter.g_channel[1].u_fir.g_mult[4].u_mult.low_product[20]

   10.8        func   clk    u_blob.u_labels.done_first[7]                 u_blob.u_runs.g_list[1].u_list.u_macro
   10.8        shift  clk    u_blob.u_labels.done_first[7]                 u_blob.u_runs.g_list[1].u_list.u_macro
   13.6        func   clk    u_score.row_pipe[0][6]                        u_score.row_pipe[0][1]
   13.6        shift  clk    u_score.row_pipe[0][6]                        u_score.row_pipe[0][1]
   13.9        func   clk    u_blob.u_labels.reached_q[87]                 u_blob.u_labels.absorbed_last_q[93]

Four of the five worst setup paths start at a kernel weight, as in the base
outline, and end in a filter multiplier's partial products; the narrower
core stretches them by about 13 ps. Next on the worst one: the weights
change only at the frame start that takes a commit, so a two-cycle path
from the weights with its proof would gain most. The worst hold path ends at
a blob-list macro's input, whose hold figure rests on the macro's typical
view derated for FF; the hold repair's 15 ps margin less routing left
10.8 ps there. It needs nothing, but a macro view for FF would settle it.

Hand-off views
~~~~~~~~~~~~~~

``make views OUTLINE=pqi_rev2`` wrote and read back every view (GDS; LEF of
cell ``pqi``, 187.920 x 738.990 um; both netlists against the DEF's 327,309
components; both SDCs standalone; the six timing models, each against the
block's own slack). Port timing at SS from the models:

.. code-block:: text

   tightest port    dir     budget  clock     margin (ps)  own SDC
   axil_wstrb[1]    input   1020    axil_clk  470.5        483.3
   axil_rdata[9]    output  1020    axil_clk  498.4        515.8
   cam_valid        input    330    clk       235.9        256.5
   rec_tready       input    460    clk        42.6         64.0
   rec_tdata[62]    output   460    clk       158.7        169.1
   ref_data[22]     input    330    clk       251.2        271.0
   ref_ready        output   330    clk       178.1        188.0
   scan_in[14]      input    330    clk       222.2        237.4
   scan_out[7]      output   330    clk       192.4        205.8
   PASS port timing, func SS: every port fits, tightest margin 42.6 ps
   PASS port timing, shift SS: every port fits, tightest margin 3244.8 ps

``make views-selftest OUTLINE=pqi_rev2``, run afterwards in the same folder, caught each
of its four bad views (a slow output arc, a truncated model, the SS model
read at FF, an obstruction on M8).

``make input-hold OUTLINE=pqi_rev2`` on the same layout: with ideal port
drivers, five inputs miss hold at FF, the worst ``cam_sof`` by 4.3 ps
(``pqi``: six, ``ref_data[8]`` by 6.0 ps). The integration notes ask the
chip for a driver.

Release run
~~~~~~~~~~~

``signoff run signoff/pqi_rev2.toml --release -j 8 --out
build/signoff/pqi_rev2-release`` ran in the same folder after the base's
release run, in 28 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 152 s
   PASS  slack        36 of 36 items passed, 157 s
   PASS  corners      11 of 11 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  crossings    5 of 5 items passed, 274 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  bench        16 of 16 items passed, 423 s
   PASS  exceptions   3 of 3 items passed, 620 s
   PASS  constrained  19 of 19 items passed, 620 s
   PASS  clocks       16 of 16 items passed, 620 s
   PASS  sdc          21 of 21 items passed, 620 s
   PASS  power        4 of 4 items passed, 684 s
   PASS  macros       15 of 15 items passed, 736 s
   PASS  rtl          7 of 7 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 843 s
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  routing      6 of 6 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  drc          3 of 3 items passed, 1627 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

As for the base, only the design's own bench counts at a release: the same
three mutants survive it, and the mutant check passes at 93.3% of all and
95.0% in control.
