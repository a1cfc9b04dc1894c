Spare cells in the base layers
==============================

The next tape-out takes new base layers, so both outlines are laid out
afresh from the netlist of the second RTL freeze, with spare cells in the
base layers (specification, section Spare cells). The runs below are on
the spare-cell commits as first made, from an empty build folder, before
they were put on top of the input-hold and tree-bound commits 8a6c162 and
77c5579. Their layouts have the tree builder's skew bound of 30 ps and hold
repaired with a BUFx2 on every input, so their figures are not those of the
release 2.0 flow: ``make floorplan place``,
``make place-congestion``, ``make grt`` and ``make gds`` of ``pqi`` and
then of ``pqi_rev2``, and on each final layout the floorplan check, its
bad cases, the SLVT share, the scan shift and sign-off's structure, design
and equivalence groups.

The outline
-----------

The first floorplan of the new netlist stopped in the pin script. The
sizing rule gave a core one site narrower than release 1.1's, and the pin
table did not fit it:

.. code-block:: text

   floorplan: core 203.742 x 733.590 um, die 209.142 x 738.990 um (pqi)
   Error: pdn.tcl, 9 pins: die 0 0 209142 738990 does not fit the pin table's 0 0 209196 738990 less 0

The floorplan now takes the die and the core from the pin table. The
starting utilization is 42.98% by the floorplan check (47.99% for
``pqi_rev2``), inside its tolerance of half a point.

The spare cells
---------------

flow/spares.tcl placed the 31 clusters in both outlines at the same
places, which the spare table holds row for row:

.. code-block:: text

   spares: 31 clusters, 1035 cells with 136 flops, 136.8 um2
   spares: csr_west     csr      at   78.960  402.921
   spares: csr_east     csr      at  108.960  402.921
   spares: csr_north    csr      at   93.960  422.921
   spares: south_0      south    at   17.910   57.144
   ...
   spares: south_5      south    at  170.010   57.144
   spares: centre_0     centre   at   93.960   99.858
   ...
   spares: centre_9     centre   at   93.960  705.984
   spares: channel_a_0  channel  at   33.884  125.114
   ...
   spares: channel_b_5  channel  at  154.036  680.729

The south clusters stand 30.42 um apart from x = 17.91 um, the centre ones
60.61 um apart, skipping 402.921 um, and the channel ones 111.12 um apart,
at x = 33.884 um in channel A and 154.036 um in channel B. ``make
spare-table`` wrote the same table twice.

The chain map was rebalanced before stitching by ``scripts/pin_table.py
--base flow/pins.csv`` on the floorplan of ``pqi``: 12,698 ``clk`` flops
(12,574 functional and 124 spare) and 409 ``axil_clk`` flops (397 and 12).
A pin table written afresh from the stitched placement of ``pqi`` differs
from it in the first line alone, so the 290 pin rows are as they were.

The tree builder was also tried with the spare flops held by dont_touch,
on the placed database of ``pqi``. It hung all 136 on the tree, but the
database refused to take the SE pin of a held flop off its net, which the
scan-enable tree does when it is drawn again before repair. The flops are
therefore left free, and they kept their masters and places to the final
DEF in both outlines.

Results
-------

Setup is at SS and hold at FF, from the flow's own timing: the global
route's summary line, the route stage's report on extracted wires after
the post-route repair, and the final report.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
   * - spare cells, flops, area
     - 1,035, 136, 136.8 um2
     - 1,035, 136, 136.8 um2
   * - placement, setup
     - +59.6 ps
     - +58.9 ps
   * - global route of the placement, usage, overflow
     - 5.49%, 0
     - 6.32%, 0
   * - clock tree, setup and hold
     - +11.5 ps, +15.0 ps
     - +6.5 ps, +15.0 ps
   * - global route, setup and hold
     - +34.3 ps, +15.0 ps
     - +28.6 ps, +14.9 ps
   * - global route, usage, overflow
     - 5.69%, 0
     - 6.55%, 0
   * - mean insertion at global route, ``clk`` and ``axil_clk``
     - 519.8 ps, 523.3 ps
     - 521.9 ps, 525.6 ps
   * - routed, before the post-route repair, setup and hold
     - +35.0 ps, -6.4 ps
     - +32.1 ps, +2.4 ps
   * - post-route repair, hold buffers and resized cells
     - 990, 718
     - 731, 628
   * - route stage, setup and hold
     - +34.8 ps, +13.3 ps
     - +32.1 ps, +12.1 ps
   * - final report, setup and worst hold path
     - +34.81 ps, +14.89 ps
     - +32.05 ps, +15.14 ps
   * - router violations at the end, wire length
     - 0, 548,434 um
     - 0, 547,533 um
   * - cell area (no macros, taps or fill), cells
     - 10,766.5 um2, 72,743
     - 10,704.5 um2, 72,211
   * - SLVT share: functional cells (judged), with the spares
     - 16.19%, 15.96%
     - 12.88%, 12.69%
   * - scan chains
     - 8 x 847 and 7 x 846 (``clk``), 1 x 409 (``axil_clk``, chain 7)
     - the same
   * - scan shift
     - PASS, 13,107 flops, 975 cycles
     - PASS, the same
   * - floorplan check, placed and final DEF
     - 82 passed, 0 failed (both)
     - 85 passed, 0 failed (both)
   * - floorplan bad cases
     - ``pqi_bad`` 64, ``pqi_rev2_bad`` 60, ``spares_bad`` 32 items fail
     - the same
   * - sign-off structure, design, equiv
     - PASS 7 of 7, 14 of 14, 6 of 6
     - PASS 7 of 7, 14 of 14, 6 of 6

On the final DEFs the check finds every spare in its place with its master,
its ties and open outputs, each spare flop on an ungated leaf, and the
flops that MIN_AREA needed within reach:

.. code-block:: text

   PASS spares near u_csr: 12 clk, 12 axil_clk flops within 30 um of the median place 96.6 416.3 of 3361 cells, want 8 clk, 8 axil_clk
   PASS spares near u_blob: 16 clk flops within 30 um of the median place 101.5 59.4 of 16200 cells, want 16 clk
   PASS revision tie cells: eight tie cells, each on its bit of u_csr.revision

In ``pqi_rev2`` the median places are (100.1, 412.8) and (96.7, 64.8) um,
with the same counts. Sign-off's equivalence group proved the 108 outputs,
the registers and the 1,156 macro inputs of the final netlists equal to
the synthesized netlist with the spares present, and its structure group
found no unlisted unread input or constant output.

The bad case ``spares_bad`` (from the final DEF of ``pqi``) fails on the
ten items that its .fail file lists, among them:

.. code-block:: text

   FAIL spares/csr_west: spare_csr_west_0 CLK passes ICGx1_ASAP7_75t_R u_csr.u_active_gate.u_icg
   FAIL spares/south_1: spare_south_1_2 CLK not on the tree
   FAIL spares/centre_4: spare_centre_4_15 B on no net, not on the tie
   FAIL spares/channel_b_2: spare_channel_b_2_20 missing

A spare table cut short fails as well (``FAIL spares/table: ... line 4
has 6 fields``).

Open
----

- The whole sign-off run was not made, nor the own timing checks (clock
  slew, skew and insertion, scan-enable tree), which read its parasitics.
- No layout of the new netlist without spares was made, so the timing cost
  of the spares is not measured.
- The SLVT share of ``pqi`` is 16.19% against 11.9% in release 1.1. Why
  repair took more SLVT cells on this netlist was not looked into.
- The check proves each spare flop on an ungated leaf of its clock, not on
  the nearest one, and measures reach from each unit's median cell place.
- The scan patterns must be generated again for the longer chains.
