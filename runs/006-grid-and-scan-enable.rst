M7 pitch and the scan-enable tree
=================================

Run 005 failed the drop limit on VSS at the south band (3.19%). We halved
the M7 strap pitch from 10.8 to 5.4 um, with the same width of 0.544 um.
That doubles the vertical paths from the south band up to the first VSS
source at y = 40 um, and the crossings with the chip's M8 straps (684
sources a rail instead of 342). The whole sign-off run on that layout passed
the ir check:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - VDD drop
     - VSS drop
     - setup slack, flow (ps)
     - hold slack, flow (ps)
   * - 10.8 um (run 005)
     - not reported
     - 3.19% (22.3 mV)
     - +60.8
     - +13.2
   * - 5.4 um
     - 0.90% (6.3 mV)
     - 2.15% (15.1 mV)
     - +35.7
     - +13.0

The straps take M7 tracks, so some long nets moved to slower layers and
setup fell by 25 ps. Routing stayed clean.

The first route of ``pqi_rev2`` showed a defect of the scan-enable tree in
the placement scripts. After the router's repair, 22 pins stayed over their
slew limit, the worst by 87%:

.. code-block:: text

   [WARNING RCX-0952] 22 pin(s) are past their library's limit of slew or load (22 when the repair began),
   the worst by 87 %: u_recout.count_q\[1\]$_SDFF_PP0_/SE.

The leaf groups are cut by count along the longer side of their box, when
the chains are stitched after the first global placement. In ``pqi_rev2``
one leaf buffer (``scan_en_buffer_0_159``) ended up serving 15 flops of the
feature table at y = 34 to 46 um and 10 settings registers of ``u_csr`` at
y = 461 to 466 um. The tree is dont_touch, so no repair can mend it.

After detailed placement, 56 leaf groups of the base outline and 73 of
``pqi_rev2`` span more than 60 um, the widest 317 and 666 um. They are
narrow when the chains are stitched, and the second global placement pulls
their flops apart afterwards. The base outline meets its slew limits all the
same, and ``pqi_rev2`` does not:

.. list-table::
   :header-rows: 1

   * - outline
     - leaf groups over 60 um
     - widest (um)
     - pins over slew or load after repair
   * - ``pqi``
     - 56
     - 317
     - 0
   * - ``pqi_rev2``
     - 73
     - 666
     - 22

A second split at stitching did not help (run 007). The fix is to regroup
the leaves after the second global placement, ahead of legalization, which
changes the base outline too.

The sign-off timing checks on the routed ``pqi_rev2`` (slack, electrical and
clocks, not a whole run) passed slack at +56.0 ps of setup and +13.5 ps of
hold, and passed clocks. Electrical failed on the same leaves:

.. code-block:: text

   fail slew/func/SS: 174 pins over; worst u_recout.count_q[1]$_SDFF_PP0_/SE 0.7507 ns (at most 0.32)

Its north and south pins (209) sit exactly where the base outline has them,
and its east and west pins at the same heights, as the DEFs show.
