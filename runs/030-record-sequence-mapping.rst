The record sequence change, mapped before layout
================================================

Release 2.1 puts the record sequence number (eco/record_sequence/) into the
release 2.0 layouts of both outlines on spare cells alone. Before any layout
run we mapped the patch onto the spare masters and compared its need with
the free spares near the record FIFO's write-data pins 63:56, which the
change drives through a new select. The runs, on the working build, whose
final DEFs are byte for byte those of the release 2.0 checkout:

.. code-block:: text

   make eco-sources eco-sim eco-fourstate eco-sim-selftest ECO_NAME=record_sequence
   make eco-patch eco-patch-check eco-supply ECO_NAME=record_sequence OUTLINE=pqi
   make eco-patch eco-patch-check eco-supply ECO_NAME=record_sequence OUTLINE=pqi_rev2

``make eco-supply`` is new. It counts the patch's cells by master (a spare
of another drive strength stands in, as in the ECO stage), adds eight spare
buffers for hold at the eight pins, and sets them against the free spares
by Manhattan distance from the nearest of the pins. It then times a spare
flip-flop of each of the three nearest south-band clusters straight to
``wd_in[56]``, on wires estimated from the placement, at SS for setup and
at FF for hold. Nothing is written back.

The change
----------

The patched synthesis has 56,472 cells, 796 more than the release's, most
of them in the filters, whose multipliers synthesis builds anew. Sixteen
registers of the release drop out of it: ``u_blob.u_table.push_record``
bits 127:120 and ``u_recout.high_word_q`` bits 63:56, which held the zero
top byte of beat 1 and are now read by nothing. The engine stopped on them
(``FAIL eco patch: the change removes u_blob.u_table.push_record[120]``).
In metal mode such a register now stays placed and unread, and the proof
over the patched synthesis's points still has to pass.

.. code-block:: text

   eco patch: 16 registers that the patched synthesis drops stay in place unread
   eco patch pqi: 9 changed points, 8 added registers and gates, 33 copied cells, 0 dead cells, 65 new nets
   eco patch pqi: on spare masters, 66 cells: 2 AND2x2, 11 AOI21x1, 8 INVx1, 9 NAND2x1, 8 NOR2x1,
     12 OAI21x1, 8 SDFHx1, 8 XNOR2x1
   PASS eco patch pqi: the edited layout equals the patched synthesis at 14363 points, every new cell on a spare master

The changed points are the eight write-data pins and the kept net of
revision bit 0, which takes a spare inverter on its cluster's tie-low.
pqi_rev2 gives the same counts. ``make eco-patch-check`` fails both lists
with one rewire dropped (``u_recout.u_fifo.u_macro/wd_in[56]``).

Supply near the pins
--------------------

The nearest south-band cluster, ``south_5``, lies 35.5 to 39.2 um from the
pins and ``south_4`` 62.9 to 66.9 um, as the plan had it (38 and 66 um).
The list below is the one that went to layout, mapped for depth (see
below); the first mapping, for area, needed 68 cells and fell short by 22
within 70 um.

.. list-table::
   :header-rows: 1

   * - kind
     - need
     - free within 40 um
     - free within 70 um
   * - SDFH (``clk``)
     - 8
     - 8
     - 16
   * - AOI21
     - 11
     - 2
     - 4
   * - OAI21
     - 12
     - 2
     - 4
   * - NAND2
     - 9
     - 4
     - 8
   * - NOR2
     - 8
     - 4
     - 8
   * - XNOR2
     - 8
     - 2
     - 4
   * - INV
     - 8
     - 4
     - 8
   * - AND2
     - 2
     - 2
     - 4
   * - BUF, hold budget
     - 8
     - 4
     - 8
   * - short
     - 
     - 42 cells
     - 20 cells

The flip-flops fit, but the gates of the increment and the selects do not:
AOI21, OAI21 and XNOR2 are two a cluster, so 11, 12 and 8 of them need at
least six clusters. The change takes them from farther clusters, and the
specification's section Spare cells gives the correction for the next base
layers.

The what-if timing from a spare flip-flop straight to ``wd_in[56]`` (no
gate between), identical in both outlines but for the slack:

.. code-block:: text

   eco supply timing func SS: south_5  wire 10.5 ps, setup slack 695.7 ps (pqi_rev2 703.9)
   eco supply timing func SS: south_4  wire 23.0 ps, setup slack 666.7 ps (674.3)
   eco supply timing func SS: south_3  wire 41.4 ps, setup slack 624.1 ps (645.8)
   eco supply timing func FF: south_5  wire 9.2 ps, hold slack -19.0 ps (-20.9)
   eco supply timing func FF: south_4  wire 19.4 ps, hold slack -7.9 ps (-7.4)
   eco supply timing func FF: south_3  wire 34.4 ps, hold slack 16.6 ps (-4.3)

Setup at the pins has over 600 ps to spare from any of the three clusters.
Hold does not: a flip-flop of ``south_5`` or ``south_4`` with nothing
between it and the macro misses the macro's 50 ps by up to 21 ps, which is
why the plan budgets a spare buffer on each pin. The change puts a select
(OAI21 or AOI21 and an inverter, 20 to 40 ps at FF) between the counter and
each pin, so we expected few or no hold buffers.

First layout runs
-----------------

The first ``make eco-layout`` of each outline, on the list mapped for area
and with each patch cell on the nearest free spare to the middle of the
cells it connects to, missed setup at SS:

.. code-block:: text

   ECO pqi: FAIL: func SS misses timing        setup -148.3 ps (start +49.6)
   ECO pqi_rev2: FAIL: func SS misses timing   setup -333.6 ps (start +40.2)

The worst path ran from ``u_recout.write_high_q`` through the increment's
carry chain, eleven gates on spares of seven clusters (``south_4``,
``centre_0``, ``south_3``, ``south_5``, ``channel_b_0``, ``centre_2``,
``centre_1``), to the counter's top bit on ``spare_channel_b_0_0``. Each
gate drove a wire of tens of um, at slews of 100 to 180 ps, for 40 to
120 ps a gate. Three causes, three fixes, all in the engine:

- The greedy choice of spares took the patch's cells in turn, so a chain of
  cells that connect mostly to each other drifted across the clusters. After
  it, swaps between spares of a kind (free ones or those of other patch
  cells) are now kept wherever they shorten the patch's nets, measured as
  half perimeters with the start cells on them fixed. On pqi that took the
  nets from 5,730 to 3,622 um.
- The start cells that the list rewires onto a patch net, here the macro's
  write-data pins, were no anchor for the cells that drive them. They are
  now.
- The mapping minimized area (``map -a``). On spares spread over clusters
  every gate level costs 50 to 100 ps at SS, so the patch is now mapped for
  depth first (``map``), which gave 66 cells in place of 68.

With the first two fixes pqi met timing (+49.6 ps) and pqi_rev2 still
missed by 17.8 ps on the same chain. With the third both meet it, and the
records "Release 2.1, pqi" and "Release 2.1, pqi_rev2" follow from there.

What stays open
---------------

- The supply comparison counts spares against the pins alone. The
  counter's cells connect mostly to each other and to ``write_high_q``, so
  the cluster a cell takes is decided by the swaps, not by this table.
- The what-if timing has no gate between flop and pin and uses estimated
  wires. The routed figures are in the ECO records.
