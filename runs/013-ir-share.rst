The chip's share of the IR drop
===============================

The limit of 3% on the static drop covers the block and the chip grid above
it together, since their drops add. Release 1.0 used 72% (``pqi``) and 84%
(``pqi_rev2``) of it on VSS, leaving the chip 0.85% and 0.49%, which a grid
of M8 and M9 fed from bumps cannot meet. The specification's limits now hold
each rail of the block to 1.5% (goal ``ir_drop_pct``, the worst rail), and
the bar of 3% stays.

Two things made VSS read twice VDD. The macros were counted at about seven
times their power (record "Macro power from the specification"), and the
worst VSS points were small macros in the band along the south edge. And the
power sources assumed the chip's first VSS strap 40 um above the south
edge and its first VDD strap 20 um above it, so the south band's VSS current
ran twice as far up the M7 straps.

Source model
------------

The sources are now the chip's M8 straps as the integration notes require
them (section Power): east-west straps 2 um wide, in VDD/VSS pairs with a
2 um gap, one pair every 40 um of height, the first pair centred 20 um
above the block's origin. VDD lies at y = 18 + 40k um and VSS at
y = 22 + 40k um, so both rails are fed within 4 um of each other everywhere,
the south band included, and the pattern takes 10% of M8. It needs nothing
but M8 straps over the block and M9 above them, so a chip grid on M8 and M9
alone can provide it. Every crossing of such a strap with one of the
block's M7 straps of the same net feeds the grid at its centre, 684 points a
rail in ``pqi`` and 612 in ``pqi_rev2`` (scripts/power_sources.py writes
them from the final DEF into each outline's sign-off configuration, and
``make check-power-sources`` compares them with the layout).

Before
------

The figures before any change to the grid are those of release 1.0's
layouts with the corrected macro power and the new sources
(``signoff run --only power,ir``, ``build/signoff/ir-pair-pqi`` and
``ir-pair-rev2``):

.. list-table::
   :header-rows: 1

   * - outline, rail
     - drop
     - worst point
     - worst in the south band
   * - ``pqi`` VDD
     - 6.45 mV, 0.92%
     - ``clkbuf_leaf_309_clk`` at (40.3, 405.8) um
     - 3.11 mV
   * - ``pqi`` VSS
     - 4.26 mV, 0.61%
     - ``clkbuf_10_17_0_clk`` at (95.6, 358.0) um
     - 4.03 mV
   * - ``pqi_rev2`` VDD
     - 6.93 mV, 0.99%
     - ``u_linebuf.lb_taps[217]`` at (121.0, 237.9) um
     - 2.97 mV
   * - ``pqi_rev2`` VSS
     - 4.77 mV, 0.68%
     - ``clkbuf_10_7_0_clk`` at (92.6, 386.1) um
     - 3.32 mV

Every rail is under 1.5% in both outlines, so the block's grid is left as
it is. The worst points now lie in the logic between the straps, at clock
buffers and registers, not in the south band, whose worst VSS point fell
from 15.1 mV to 4.0 mV in ``pqi``. The clock tree and the worst hold path of
``pqi_rev2``, which run through the south band, were not touched.

After
-----

The release 1.1 layouts, with the padded clock trees and the trimmed macro
clocks, were checked by their whole sign-off runs (records "Release 1.1, pqi" and "Release 1.1,
pqi_rev2"):

.. list-table::
   :header-rows: 1

   * - outline, rail
     - release 1.0
     - release 1.1
     - worst point, release 1.1
     - left to the chip
   * - ``pqi`` VDD
     - 0.96%
     - 0.92% (6.47 mV)
     - ``clkbuf_leaf_309_clk`` at (40.3, 405.8) um
     - 2.08%
   * - ``pqi`` VSS
     - 2.15%
     - 0.61% (4.27 mV)
     - ``macro_clock_trim_buffer_5_1`` at (27.5, 567.5) um
     - 2.39%
   * - ``pqi_rev2`` VDD
     - 1.01%
     - 1.06% (7.44 mV)
     - ``u_linebuf._4396_`` at (40.4, 402.0) um
     - 1.94%
   * - ``pqi_rev2`` VSS
     - 2.51%
     - 0.55% (3.86 mV)
     - ``macro_clock_buffer_6_0`` at (31.9, 405.0) um
     - 2.45%

The worst points of both rails lie within 41 um of the west edge, at
clock buffers and the logic around them, and the goal of 1.5% on the worst
rail passed in both whole runs and both release runs. The block's grid is
unchanged from release 1.0.

Not checked
-----------

The drop is static, on the workload run's average power at TT, and the
macros' power is the specification's figure with no activity behind it.
Current density is not judged by the sign-off and was not checked here.
