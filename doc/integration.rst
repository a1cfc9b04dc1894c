Integration notes
=================

The chip places twelve copies of ``pqi`` side by side, one per 4,096-column
camera segment. Each copy is a flat hard block with 21 SRAM macros inside. This
note lists what the chip must provide and what it gets. The figures come from
the placement of commit 69a9312 (``make place``) unless a row says otherwise.

Views
-----

``make final`` builds, for each outline (``pqi`` and ``pqi_rev2``), the GDS,
the final DEF and the netlist in build/OUTLINE/final/, and the sign-off run
extracts the SPEF. The LEF abstract and the Liberty timing models per corner
are not built yet. The block's supply pins are M7 straps; M8 and M9 are left
to the chip grid.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - ``pqi``
     - ``pqi_rev2``
   * - core (um)
     - 203.796 x 733.590
     - 182.520 x 733.590
   * - die (um)
     - 209.196 x 738.990
     - 187.920 x 738.990
   * - starting utilization
     - 43%
     - 48%

The second outline moves the east edge west by 21.276 um along its full
height. The reference pins move with it and keep their heights. Every north
and south pin lies west of the strip, so those pins are at the same place in
both outlines.

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west, at mid-height (366.9 to 372.8 um)
     - ``clk``, ``axil_clk``, ``cam_*``
     - M6
   * - east, level with the camera pins
     - ``ref_*``
     - M6
   * - south
     - ``rec_*``
     - M5
   * - north
     - ``axil_*``, ``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_*``
     - M5

The camera front end abuts the west edge and the reference decompressor the
east edge, which is why both streams have the short 330 ps budget.

Clocks
------

``axil_clk`` must be the chip's divide-by-two of ``clk``, rising with every
other ``clk`` rise. Every path between the two domains is timed as a
synchronous path, with no synchronizer, so the chip must balance the two
pins. The block's own timing assumes no skew between the pins; any skew the
chip adds between ``clk`` and ``axil_clk`` at the pins comes out of the
hold margin of the crossing paths and must be agreed against the final hold
report.

In scan shift both clock pins carry the 100 MHz scan clock with the same
edges.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block
in assertion and release. Hold ``rst_n`` low for at least 6 ``clk`` cycles
and ``axil_rst_n`` for at least 6 ``axil_clk`` cycles. ``test_mode`` bypasses
both synchronizers and must be tied low in mission mode.

Port budgets
------------

The budgets are external delays measured from the mean clock arrival at the
block's registers, at SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - left inside the block
   * - camera and reference streams
     - 330 ps
     - 566 ps
   * - record stream
     - 460 ps
     - 436 ps
   * - AXI4-Lite
     - 1,020 ps
     - 802 ps
   * - scan, in shift mode
     - 3,000 ps
     - 7,000 ps

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Fifteen hold the
``clk`` flip-flops (836 each in the placement of commit 69a9312) and one the
389 ``axil_clk`` flip-flops. Every scan flip-flop has only an inverted
output, so each stage inverts the shifted bit. Shift with ``test_mode`` and
``scan_en`` high; the reset synchronizers are not on any chain.
