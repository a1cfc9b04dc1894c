One clock insertion for both outlines
=====================================

Release 1.0's sign-off read these mean clock arrivals at the registers, at
SS behind the constraints' BUFx2 driver (``clock_arrival_CLOCK_func_SS_ns``):

.. list-table::
   :header-rows: 1

   * - clock
     - ``pqi``
     - ``pqi_rev2``
   * - ``clk``
     - 367.1 ps
     - 443.8 ps
   * - ``axil_clk``
     - 392.3 ps
     - 339.4 ps

A chip that took the second outline in place of the first would have had to
rebuild its clock tree and redo its neighbours' timing, and inside
``pqi_rev2`` the two clocks lay 104 ps apart, which the ``clk`` to
``axil_clk`` paths lose on setup and gain on hold.

Why the trees differ
--------------------

We traced every register's clock path in both routed layouts of release 1.0
at SS, with the sign-off run's parasitics. The root is the same in both:
``clk`` and ``axil_clk`` enter on the west edge at y = 369.2 um, and the
builder's root buffer stands at (27, 369) um. Three buffers lead from the
pin to the first branch in both outlines, reached at 93.5 ps in ``pqi`` and
110.8 ps in ``pqi_rev2`` (a BUFx8 where the base has a BUFx12f). The
difference lies below. The ``clk`` registers sit 13 to 18 buffers deep in
``pqi`` and 16 to 21 in ``pqi_rev2``, and the median register's path in
``pqi_rev2`` runs through two stacks of four buffers placed at one point,
which the builder adds to balance a branch against the longest one:

.. code-block:: text

   pqi_rev2, clk, median register u_input.ended_length_2[13] at 475.2 ps (late, derated)
   clkbuf_4_1_0_clk   BUFx12f  fanout 1  at (89,386)  out 158.6 ps
   clkbuf_5_1_0_clk   BUFx12f  fanout 1  at (90,387)  out 175.5 ps
   clkbuf_6_1_0_clk   BUFx12f  fanout 1  at (89,387)  out 192.6 ps
   clkbuf_7_2_0_clk   BUFx12f  fanout 1  at (87,388)  out 210.9 ps
   ...
   clkbuf_12_10_0_clk BUFx12f  fanout 1  at (117,475) out 345.4 ps
   clkbuf_13_19_0_clk BUFx12f  fanout 1  at (117,474) out 362.4 ps
   clkbuf_14_29_0_clk BUFx12f  fanout 1  at (117,475) out 379.2 ps
   clkbuf_15_15_0_clk BUFx12f  fanout 3  at (117,474) out 397.9 ps

The macro leaves do not set the figure: the macros are hung on the register
tree after it is built, aimed at the registers' mean. The depth follows the
placement of the leaves rather than the outline. With the new scan stitch
(record "The scan chain map") only the second outline's placement changed,
and the builder's unpadded ``clk`` tree in ``pqi_rev2`` came out at 446.3 ps
on the placement estimate where release 1.0's had 500.3 ps, while ``pqi``
stayed at 417.8 ps. The builder has no control of the insertion delay, so
matching the trees by their settings would hold only until the next
placement change.

Fix
---

Each tree is padded at its root to one target. After the tree is built,
buffers are added between the root buffer and the first branch until the
mean arrival at the registers is a stage short of the target on the
placement estimate (flow/post_cts.tcl). On the global routes, whose
estimate lies within about 3 ps of the extracted wires, whole buffers are
added while the mean is more than half a stage short, and the last buffer is
then sized to the nearest fit from BUFx2 to BUFx16f (flow/global_route.tcl).
The macros are hung below the root, so they move with their tree, and
hold and setup are repaired afterwards as before. The target,
``CLOCK_INSERTION_PS`` (flow/config.mk), lies above the deepest unpadded
tree the builder has made.

The first trial had a target of 525 ps. The ratio of sign-off's figure to
the estimates was measured on its layouts, in sign-off runs with ``--only
slack,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - tree
     - placement estimate
     - global routes
     - sign-off, SS
     - sign-off / global routes
   * - ``pqi`` ``clk``
     - 521.0 ps
     - 525.5 ps
     - 460.4 ps
     - 0.876
   * - ``pqi`` ``axil_clk``
     - 518.9 ps
     - 514.1 ps
     - 447.4 ps
     - 0.870
   * - ``pqi_rev2`` ``clk``
     - 527.1 ps
     - 531.8 ps
     - 464.7 ps
     - 0.874
   * - ``pqi_rev2`` ``axil_clk``
     - 523.5 ps
     - 529.0 ps
     - 460.9 ps
     - 0.871

The placement estimate scattered over 0.862 to 0.884 of the sign-off figure
and would have left ``pqi``'s two clocks 13 ps apart, so the padding is
finished on the global routes. The sign-off configurations of both outlines
hold each clock's mean arrival to 460 ps at SS and 275 ps at FF, within
15 ps, as ``[[goal]]`` entries, which the sign-off judges.
``make clock-skew`` stays a report of spread and skew, and now also prints
the worst slack between the two clocks.

A first release candidate (commit d149c2c, target 525 ps) passed the whole
sign-off runs of both outlines and the release run of ``pqi``, with every
goal met. Its whole runs read 458.8 to 471.0 ps at SS, 0.876 to 0.889 of
the global-route figures and 3 to 8 ps above the trial's ``--only`` runs on
the same layouts, which left the sign-off's own parasitics check out. We did
not find out why that changes the figure, and later trials include the
check. Two things were left. The means sat
up to 11 ps above 460 ps. And one line-buffer macro of ``pqi_rev2``,
``u_linebuf.g_bank[1].g_slot[4]``, was clocked at 344.0 ps at SS, 115 ps
ahead of the registers: the macros' clock buffers are chosen on an estimate
of 50 ps a stage, and its six buffers over 220 um from an early tree net
came out at about 31 ps each. The two outlines' timing models then differed
by 67 ps in their earliest clock insertion, and ``make views-insertion``
failed:

.. code-block:: text

   clock insertion SS: clock tree paths at the slew of a BUFx2_ASAP7_75t_R, outlines within 15 ps
     outline   clock     slew_ps driver_ps  min_ps  max_ps
     pqi       clk          33.7      35.2   388.9   474.5
     pqi_rev2  clk          34.6      35.6   321.7   474.3
     clk min: 67.2 ps between outlines
   FAIL clock insertion SS: clk min

The release therefore lowers the target to 520 ps and trims the macros:
once they are hung, a macro more than 5 ps ahead of the registers' mean on
the estimate gets buffers in front of its pin until it is not (the early
macro took eight). A trial of this flow, with the sign-off's parasitics
check included, read ``clk`` 460.8 and 453.7 ps and ``axil_clk`` 461.6 and
468.1 ps at SS (``pqi``, ``pqi_rev2``), with the macros' clock pins at
447.7 to 473.4 ps and 429.4 to 475.4 ps. Its earliest ``pqi_rev2`` macro
was still 24 ps early where the estimate had 7 ps, so the margin was cut
from 10 to 5 ps before the release.

Result
------

.. list-table:: Mean clock arrival in sign-off (ps), release 1.0 and release 1.1
   :header-rows: 1

   * - outline, clock
     - SS, 1.0
     - SS, 1.1
     - FF, 1.0
     - FF, 1.1
   * - ``pqi`` ``clk``
     - 367.1
     - 461.5
     - 222.7
     - 280.5
   * - ``pqi`` ``axil_clk``
     - 392.3
     - 460.7
     - 229.7
     - 269.9
   * - ``pqi_rev2`` ``clk``
     - 443.8
     - 456.6
     - 268.1
     - 274.8
   * - ``pqi_rev2`` ``axil_clk``
     - 339.4
     - 468.7
     - 204.2
     - 284.9

The figures are from the whole sign-off runs of release 1.1 (records
"Release 1.1, pqi" and "Release 1.1, pqi_rev2"), and ``make clock-skew`` on
the same parasitics gives the same means. All four lie within 8.7 ps of
460 ps at SS and within 9.9 ps of 275 ps at FF, and the sign-off's goals
pass on both outlines. The macros' clock pins lie at 447.8 to 472.5 ps
(``pqi``) and 446.2 to 478.5 ps (``pqi_rev2``) at SS. The flow's figures:

.. code-block:: text

   post cts: clk padded by 5 buffers from 417.8 to 500.6 ps                       (pqi)
   post cts: axil_clk padded by 3 buffers from 453.0 to 502.1 ps
   global route: clk mean insertion 520.7 ps over 6 padding buffers, the last BUFx12f_ASAP7_75t_L (target 520 ps)
   global route: axil_clk mean insertion 520.0 ps over 4 padding buffers, the last BUFx4f_ASAP7_75t_L (target 520 ps)
   post cts: clk padded by 3 buffers from 446.3 to 493.6 ps                       (pqi_rev2)
   post cts: axil_clk padded by 6 buffers from 393.9 to 490.0 ps
   post cts: u_linebuf.g_bank\[1\].g_slot\[4\].u_sram.u_macro/clk arrives at 499.4 ps for 493.6 ps (8 buffers added from 377.7 ps)
   global route: clk mean insertion 521.3 ps over 4 padding buffers, the last BUFx4f_ASAP7_75t_L (target 520 ps)
   global route: axil_clk mean insertion 526.4 ps over 8 padding buffers, the last BUFx12f_ASAP7_75t_L (target 520 ps)

Skew, clock-path slew, the port registers' spread and the slack stay within
their limits:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``, 1.0
     - ``pqi``, 1.1
     - ``pqi_rev2``, 1.0
     - ``pqi_rev2``, 1.1
   * - skew of ``clk`` at SS
     - 24.3 ps
     - 21.5 ps
     - 27.3 ps
     - 31.2 ps
   * - port registers' spread at SS (46.3 ps)
     - 13.5 ps
     - 11.5 ps
     - 12.5 ps
     - 15.8 ps
   * - clock-path slew at SS (60 ps)
     - 44.5 ps
     - 44.5 ps
     - 45.8 ps
     - 44.3 ps
   * - setup slack, SS
     - +46.9 ps
     - +37.0 ps
     - +33.3 ps
     - +59.8 ps
   * - hold slack, FF
     - +13.6 ps
     - +13.6 ps
     - +10.8 ps
     - +13.0 ps
   * - ``clk`` to ``axil_clk`` hold, FF
     - 45.4 ps
     - 52.8 ps
     - 37.5 ps
     - 41.6 ps

In ``pqi_rev2`` at FF, ``clk`` arrived 63.9 ps after ``axil_clk`` in release
1.0 and arrives 10.1 ps before it now. That late ``clk`` no longer helps the
``clk`` to ``axil_clk`` hold paths, yet the worst of them gained 4.1 ps,
since the hold repair after the tree and after routing works on the padded
trees. The worst crossing in release 1.0 ended at ``pin_awvalid`` and now
ends at ``axil_rdata[24]``.

The timing models' insertion is compared between the outlines in the
record "Release 1.1, pqi_rev2".

Not checked
-----------

The estimate that places the macros' clock buffers is still a guess of
50 ps a stage, and the trim after it works on placement estimates. The
macros land within 22 ps of their registers' mean in sign-off, but that is
not a bound that any check holds them to.
