The floorplan of pqi7, judged at placement and global route
===========================================================

The derivative's floorplan comes from the same scripts as the nine-tap
outlines, with its pin table and spare table (flow/pins_pqi7.csv,
flow/spares_pqi7.csv) picked by the level. Commit c6a8e47 built it with
``make spare-table OUTLINE=pqi7``, ``make floorplan OUTLINE=pqi7`` and
``make gds final-picture place-picture congestion-picture OUTLINE=pqi7``.

Macros
------

The line buffer stands in four columns of three under the north edge, with
channels A and B 21.708 um wide and the centre 36.022 um (its logic needs
16.5 um at the placement density). The south band is 146.1 um tall.

.. code-block:: text

   macros: channels A and B 21.708 um (logic needs 0.916 um), centre 36.022 um (logic needs 16.452 um)
   macros: south band 146.100 um, pin halos 5.724 (record FIFO) 5.724 (feature table) 3.132 (run lists) um
   macros: u_recout.u_fifo.u_macro                          R0  at  146.738    2.736
   macros: u_blob.u_table.g_table\[1\].u_table.u_macro      R0  at  109.174    2.736
   macros: u_blob.u_table.g_table\[0\].u_table.u_macro      MY  at   66.966    2.736
   macros: u_blob.u_runs.g_list\[0\].u_list.u_macro         MY  at   75.326   29.760
   macros: u_blob.u_runs.g_list\[1\].u_list.u_macro         R0  at  109.174   29.760
   macros: run lists over the feature table, 64.266 um free west of it (one row would leave 11.042 um)

One row of the five small macros would leave 11.0 um west of the run
lists, short of the 16.2 um that the script keeps for logic beside a
macro's back, so the run lists stand over the feature-table halves with
their pins facing each other across the table gap. The first trial put
them 0.096 um above the tables, and the global route of a trial netlist
(from RTL whose register block did not yet keep five coefficient addresses
per channel) kept one track of overflow on
M6 over the east edge of ``g_list[1]``, 5 um above the tier boundary, on
nets of the blob extractor. With 5.4 um between the tiers, one strap
period, the same netlist routed with no overflow, and that gap stands.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - note
   * - placement
     - +75.2 ps
     - n/a
     - 16 chains stitched, scan_en tree of 2 levels (513 buffers)
   * - clock tree
     - +23.8 ps
     - +15.0 ps
     - clk padded from 390.8 to 506.7 ps, axil_clk from 314.3 to 495.0 ps
   * - global route
     - +20.0 ps
     - +15.0 ps
     - no overflow, 6.0% of the tracks used
   * - detailed route
     - +33.4 ps
     - +14.0 ps
     - 0 violations, 451,699 um of wire

Slack is the layout flow's, on the layout constraints with the clock
uncertainty and the timing derates, at the placement estimate, then on the
global routes and on the extracted routes. The worst paths at global route
are those of the horizontal filter's multipliers, from the coefficient
registers of channel 1 into ``low_product[21]`` and ``[22]`` of its first
product (+20.0 ps), and then a reference FIFO read into the difference
stage (+28.6 ps). The congestion map (``make congestion-picture
OUTLINE=pqi7``) has its densest gcells in the centre channel beside the
filters and in the south band over the blob extractor, and no gcell over
its capacity.

The clock insertion target stays at 520 ps on the global routes. The
builder made a clk tree of 390.8 ps unpadded on this netlist and one of
456.0 ps on the trial netlist, so a lower target would not hold across
netlists of the derivative. Its measured insertion is its own figure,
given in the integration notes from the whole sign-off run.

Not judged here: the floorplan check on ``pqi7`` and the project's own
checks, which are judged on the final layout, and the sign-off run.
