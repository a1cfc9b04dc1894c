Integration notes
=================

The chip places twelve copies of the print-defect scoring unit side by side,
one per 4,096-column camera segment. Each copy is a flat hard block in one
of three outlines. ``pqi`` and ``pqi_rev2`` hold the nine-tap unit with 21
SRAM macros, and ``pqi_rev2`` has its east edge moved west to 48% starting
utilization. ``pqi7`` is the seven-tap derivative with 17 macros, in an
outline of its own (specification, section Seven-tap derivative). This note
is the hand-off of release 3.0 for all three. It lists what the chip gets,
what it must provide, and the figures behind both.

Release 3.0 is commit 8289bc6. In a clean checkout of it with an empty
build folder, ``make signoff`` signed off one level after the other. For
each level it ran the floorplan checks, the recorded whole sign-off run, the
release run, the project's own checks on the whole run's layout and
parasitics, the equivalence proof of the final netlist with the RTL, and
``make views`` with its self-test. ``make views-insertion`` then compared
the clock insertion of the two nine-tap models. Every step passed in every
level: the whole runs ended in SIGNOFF PASS (28 passed), the release runs in
SIGNOFF PASS (29 passed), and the two nine-tap models' clock insertion lay
within 5.0 ps of each other at SS and FF. Every figure of this note is from
that build (run record "Release 3.0 builds", third build) unless its table
names another. Setup figures are at SS (0.63 V, 100 C) and hold figures at
FF.

Changes in release 3.0
----------------------

Release 3.0 gives both nine-tap outlines new base layers and adds the
seven-tap outline. The chip must take the following into account.

* The record sequence number of revision 3 (SEQUENCE in bits 62:56 and LOSS
  in bit 63 of beat 1), which release 2.1 made in metal on spare cells, is
  now in the RTL as revision 4. The ID reads 0x5051_4904. The function is
  that of revision 3 (interface, section Register map, and specification,
  section Revision), so software that handles revision 3 handles revision 4
  in the same way.
* The stream alignment of the input stage (its position trackers, the
  reference FIFO and the register behind ``ref_ready``) runs on through
  ``rst_n`` alone, so a core reset in mid-traffic no longer pairs a camera
  frame with another frame's reference. Only both resets low together clear
  it. At power-up both pins must be low together for at least 2
  ``axil_clk`` cycles, and until they have been, the pairing of the two
  streams is undefined (section Resets). Otherwise the chip should assert
  both only with both streams stopped at a frame boundary. ``ref_ready``
  rises with the synchronized reset, and the pipeline takes a ``cam_sof``
  from the third ``clk`` edge after the release (specification, section
  Resets).
* A reference up to 127 frames behind, or up to 32,767 rows behind in the
  same frame, is now dropped as late, and frames of more than 65,536 rows
  pair at every row (specification, section Input stage). A blob after a
  line of one or two pixels is now reported whole.
* The ``clk`` and ``axil_clk`` pins may be up to 15 ps apart either way
  (section Clocks).
* The scan chains keep their scan pins, indexes and domains, but their
  lengths are cut again from the new netlist. The folded synthesis adds
  the 8 flip-flops of ``sequence_q`` and ``loss_q`` and drops 16 bits that
  nothing reads any more (``push_record[127:120]`` in the feature table and
  ``high_word_q[63:56]`` in the record output), and the input stage and the
  blob unit add 82. The ``clk`` chains therefore hold 852 or 851 flip-flops,
  and chain 7 (``axil_clk``) holds 409, 13,181 in all. A pattern is loaded
  in 852 shift cycles instead of the 847 of releases 2.0 and 2.1, so the
  chip's scan patterns must be generated again (section Test).
* The spare table takes the specification's correction (section Spare
  cells). ``south_3`` to ``south_5`` each hold 4 AOI21x1, 4 OAI21x1, 4
  XOR2x1 and 4 XNOR2x1 instead of 2, which gives 1,059 spare cells in 31
  clusters (140.3 um2), 136 of them flip-flops, at the same places in both
  outlines.

The outlines, the pins, the ports and their budgets, the register map (but
for the ID's value) and the clock insertion contract stay as in release 2.0.
The LEF abstract of each nine-tap outline has the pins and the size of
release 1.1's (section Views). Since the layouts are new, the figures below
moved against release 2.1:

.. list-table:: Release 2.1 against release 3.0
   :header-rows: 1

   * - figure
     - ``pqi``, 2.1
     - ``pqi``, 3.0
     - ``pqi_rev2``, 2.1
     - ``pqi_rev2``, 3.0
   * - ID
     - 0x5051_4903
     - 0x5051_4904
     - 0x5051_4903
     - 0x5051_4904
   * - setup slack, SS
     - +37.1 ps
     - +30.6 ps
     - +42.9 ps
     - +50.8 ps
   * - hold slack, FF
     - +11.1 ps
     - +13.4 ps
     - +12.2 ps
     - +11.0 ps
   * - mean insertion, ``clk``, SS and FF
     - 453.2, 276.2 ps
     - 461.5, 283.5 ps
     - 456.4, 277.2 ps
     - 458.5, 279.2 ps
   * - mean insertion, ``axil_clk``, SS and FF
     - 467.6, 283.8 ps
     - 474.0, 282.2 ps
     - 462.1, 279.9 ps
     - 471.7, 278.6 ps
   * - tightest port margin, SS model
     - 52.4 ps (``rec_tready``)
     - 3.0 ps (``rec_tready``)
     - 20.3 ps (``rec_tready``)
     - 21.9 ps (``rec_tready``)
   * - input hold with ideal drivers, FF
     - +19.4 ps (``ref_data[19]``)
     - +20.9 ps (``ref_data[29]``)
     - +19.8 ps (``scan_in[5]``)
     - +24.4 ps (``scan_in[5]``)
   * - IR drop, VDD and VSS
     - 0.78%, 0.74%
     - 1.02%, 0.63%
     - 0.84%, 0.58%
     - 0.94%, 0.71%
   * - power, workload at TT
     - 61.6 mW
     - 61.7 mW
     - 61.7 mW
     - 62.0 mW
   * - placed cells
     - 71,637
     - 72,755
     - 71,527
     - 72,488
   * - spare cells (flip-flops)
     - 1,035 (136)
     - 1,059 (136)
     - 1,035 (136)
     - 1,059 (136)
   * - flip-flops on the scan chains, shift cycles of a load
     - 13,107, 847
     - 13,181, 852
     - 13,107, 847
     - 13,181, 852

The columns of release 2.1 are from its release checkout of e0ea1a5 (release
history, section Release 2.1), where the metal change kept release 2.0's
cells. Those of release 3.0 are from the release build's whole runs, their
own checks (input hold, scan shift) and their views (port margin). The
largest move is in the port margin of ``pqi``: the tightest margin of its
SS model fell from 52.4 to 3.0 ps, while that of ``pqi_rev2`` rose from
20.3 to 21.9 ps, at ``rec_tready`` in all four (section Port timing). Setup
at SS fell by 6.5 ps in ``pqi`` and rose by 7.9 ps in ``pqi_rev2``. The
mean insertion of ``axil_clk`` at SS came 6.4 ps later in ``pqi`` and
9.6 ps later in ``pqi_rev2``, which leaves that of ``pqi`` 14.0 ps above
the contract's 460 ps, inside its 15 ps (section Clocks). At FF both clocks
moved by less than 8 ps. The VDD drop rose by 0.24 points in ``pqi`` and by
0.10 points in ``pqi_rev2``, and both rails stay within the block's 1.5%
(section Power).

Release 2.1 put revision 3 into the release 2.0 layouts in metal alone. Its
hand-off, with the timing arcs that the metal change moved and the spare
cells that it left, is in the release history (section Release 2.1) and in
the integration notes of commit aba862a. A chip that takes release 3.0 no
longer needs it.

The seven-tap derivative
------------------------

``pqi7`` has the ports, the port budgets, the clocks (``clk`` at 0.926 ns,
``axil_clk`` its divide-by-two), the resets, the modes (``func`` and
``shift``) and the sixteen scan chains of the nine-tap unit. Its kernel has
seven taps (``KERNEL_TAPS`` = 7), so the line buffer stores 6 rows in 12
macros of 2048x39, beside the same 5 small macros (specification, section
Memories). The chip tells the two blocks apart by the ID:

.. list-table::
   :header-rows: 1

   * - register
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - ID (0x000)
     - 0x5051_4904
     - 0x5051_3701
   * - *c4* of each channel (0x050, 0x064, 0x078)
     - staging registers, like *c0* to *c3*
     - read 0, writes ignored with OKAY
   * - *c0* to *c3* of each channel
     - five addresses per channel from 0x040
     - the same addresses

The coefficient addresses keep five per channel, so software writes *c0* to
*c3* at the same addresses on either block (interface, section Register
map). The pipeline registers are the same at both kernel lengths, but the
window centres lie three rows and three samples behind the input instead of
four, so scores and records leave earlier. The specification gives the
figures (sections Pipeline summary and Latency), and the interface gives
the earliest record (section Record stream).

The derivative's outline, pins, chains, clock insertion, power and spare
cells are its own. The sections below give them beside the nine-tap
outlines'. Its clock insertion is measured on its layout and carried by its
timing models, and no contract holds it to the nine-tap figures (section
Clocks).

Outlines
--------

.. list-table:: Outlines, from the pin tables, the floorplan checks and the whole runs of the release build
   :header-rows: 1

   * - item
     - ``pqi``
     - ``pqi_rev2``
     - ``pqi7``
   * - die (um)
     - 209.196 x 738.990
     - 187.920 x 738.990
     - 184.896 x 651.510
   * - core (um)
     - 203.796 x 733.590, from (2.700, 2.700)
     - 182.520 x 733.590, from (2.700, 2.700)
     - 179.496 x 646.110, from (2.700, 2.700)
   * - starting utilization
     - 42.96%
     - 47.97%
     - 43.01%
   * - SRAM macros
     - 21 (16 line-buffer macros of 2048x39 in four columns of four, 5
       small ones)
     - 21, at the same places as in ``pqi``
     - 17 (12 line-buffer macros in four columns of three, the same 5
       small ones)
   * - spare cells
     - 1,059 in 31 clusters, 136 of them flip-flops (140.3 um2)
     - 1,059, at the same places as in ``pqi``
     - 799 in 23 clusters, 108 of them flip-flops (107.6 um2)
   * - placed cells (logic, buffers, clock tree, spares)
     - 72,755
     - 72,488
     - 63,778
   * - cell name in the views
     - ``pqi``
     - ``pqi``
     - ``pqi7``

The starting utilization is that of the floorplan check over the
synthesized netlist.

The second nine-tap outline is the first with its east edge 21.276 um (394
sites) further west along the full height. Nothing else moves. The macros,
the spare cells, the west, north and south pins and the power grid west of
the strip are identical, and the reference pins keep their heights on the
new edge. The other cells are placed and routed afresh in each outline, so
timing figures differ between them. Both views name their cell ``pqi``,
because a chip takes one outline or the other, not both under one name.

``pqi7`` is sized by the nine-tap rule over its first synthesis, 43%
starting utilization over 7,425.3 um2 of cells and 42,429.4 um2 of macros,
3.6 times as tall as wide (specification, section Floorplan). Its line
buffer stands in four columns of three under the north edge, and its south
band, which holds the five small macros with the record FIFO nearest the
record pins, is 146.1 um tall. The 18.7 um of core east of x = 163.5 um
hold no macro, no pin of the north or south edge and no fixed cell but taps
and end caps, so a narrower second outline of the derivative could move its
east edge as ``pqi_rev2`` does and keep every other pin.

The spare cells are placed in the floorplan and fixed, for changes made in
metal alone (specification, section Spare cells). The spare flip-flops hang
on ungated leaves of their clock's tree and sit on the scan chains, so their
clock load is inside the insertion and power figures below. No spare lies
in the east strip of any outline. In ``pqi7`` the three south clusters
nearest the record FIFO (``south_2`` to ``south_4``) hold the corrected mix,
and the south row stands 15 um above the small macros in the tall south
band, so that 16 spare ``clk`` flip-flops lie within 30 um of the blob
extractor's median place.

The floorplan check passed every item in every level, on the placed and on
the final layout (82 items in ``pqi``, 85 in ``pqi_rev2``, 76 in
``pqi7``). In each level it finds 12 ``clk`` and 12 ``axil_clk`` spare
flip-flops within 30 um of the register block's median place, where it
wants 8 of each, and the 16 ``clk`` spare flip-flops that it wants within
30 um of the blob extractor's. The register block is held in a placement
fence around its spare clusters while it is placed, and the fence is lifted
before the clock tree (specification, section Spare cells).

Pins
----

The pin positions are the chip's contract. The nine-tap outlines' pins are
frozen in flow/pins.csv, a table generated from the placement of the base
outline that passed sign-off, and those of ``pqi7`` in flow/pins_pqi7.csv,
derived from it for the derivative's outline. Every layout places its pins
from its table, so a rebuild cannot move a pin. The floorplan check compares
the placed pins with the table, and it found all 290 in place in every
level, in the placed and in the final layout. Positions below are pin
centres in um from the die's lower left corner. West and east pins are
0.070 x 0.032 um on M6, north and south pins 0.024 x 0.084 um on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - west
     - ``cam_data[0:35]``, ``clk``, ``axil_clk``, ``cam_sol``, ``cam_sof``,
       ``cam_valid``
     - M6
     - x = 0.035, y = 366.928 to 372.816 (``clk`` at 369.232, ``axil_clk``
       at 369.360)
     - x = 0.035, y = 323.728 to 329.616 (``clk`` at 326.032, ``axil_clk``
       at 326.160)
   * - east
     - ``ref_data[0:35]``, ``ref_ready``, ``ref_sol``, ``ref_sof``,
       ``ref_valid``
     - M6
     - x = 209.161 (``pqi``) or 187.885 (``pqi_rev2``), y = 366.928 to
       372.816
     - x = 184.861, y = 323.728 to 329.616
   * - north
     - ``axil_*`` but the clock, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0:15]``, ``scan_out[0:15]``
     - M5
     - y = 738.948, x = 39.948 to 150.828
     - y = 651.468, x = 29.148 to 140.028
   * - south
     - ``rec_tdata[0:63]``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
     - M5
     - y = 0.042, x = 149.676 to 161.772
     - y = 0.042, x = 128.076 to 140.172

``pqi7`` keeps the nine-tap pins' sides, layers and order. Each pin is
moved by whole periods of the supply straps and routing tracks, 43.2 um
down on the west and east edges and 10.8 um (north) or 21.6 um (south)
west, so it keeps its track and its clearance to the straps. The west and
east pins stay at mid-height, the north pins stay centred on the width west
of the east strip, and the record pins keep their distance from the record
FIFO.

Each reference pin sits at the height of the camera pin of the same name
(``ref_data[i]`` level with ``cam_data[i]``, ``ref_ready`` level with
``clk``), and the table's ``order`` column gives their order from south to
north. The camera front end abuts the west edge and the reference
decompressor the east edge, which is why both streams have the short 330 ps
budget. The top must place every outline at an origin on a multiple of
1.728 um in x and 8.64 um in y (the site width and the M5 and M7 pitches,
the row height and the M6 pitch), or the pins leave the routing tracks. The
read-back of ``make views`` places the block at 17.28 um in x and y and
routes every pin (section Views).

Clocks
------

``clk`` runs at 1.08 GHz (0.926 ns). ``axil_clk`` must be the chip's
divide-by-two of ``clk``, rising with every other rising edge of ``clk``.
Every path between the two domains is timed as a synchronous path with no
synchronizer, and the port budgets count from the mean clock arrival at the
block's registers.

The ``clk`` and ``axil_clk`` pins may be up to 15 ps apart, either way, at
every corner (SS, TT and FF), in all three outlines. The constraints add
the 15 ps to the uncertainty of every path between the two clocks, for
setup and for hold and in both directions, so every crossing is signed off
at both ends of the range (specification, section Clocks). In scan shift both pins carry the
same 100 MHz scan clock.

Both clocks of both nine-tap outlines reach their registers at one mean
insertion delay, which the chip's tree is built to: 460 ps at SS and 275 ps
at FF, each within 15 ps. The reference point is the clock pin driven by a
BUFx2_ASAP7_75t_R, as the constraints and the sign-off time it, and the
figure is the mean arrival at the registers' clock pins. The sign-off judges
it as goals of both nine-tap outlines (``clock_arrival_CLOCK_func_SS_ns``
and ``_FF_ns``), and all eight passed in the whole runs of both. Each tree
is padded after its root buffer to reach it, so a chip can take either
nine-tap outline with the same tree.

``pqi7`` has no such goal. Its insertion is measured on its own layout and
carried by its timing models, and the chip builds the branch that feeds a
``pqi7`` to those figures. A later layout of the derivative may move them.
Its sign-off holds only the spread of the port registers around the mean,
to 5% of the period (46.3 ps) at SS, as in the nine-tap outlines.

.. list-table:: Clock arrival at the block's registers behind the BUFx2 driver (ps), ``make clock-skew`` on the whole runs
   :header-rows: 1

   * - outline
     - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
     - skew
     - port registers' spread
   * - ``pqi``
     - ``clk``
     - SS
     - 12,774
     - 448.4
     - 461.5
     - 479.5
     - 31.0
     - 14.9
   * - ``pqi``
     - ``axil_clk``
     - SS
     - 411
     - 470.5
     - 474.0
     - 477.7
     - 7.3
     - 3.7
   * - ``pqi``
     - ``clk``
     - TT
     - 12,774
     - 338.7
     - 347.6
     - 360.5
     - 21.8
     - 10.9
   * - ``pqi``
     - ``axil_clk``
     - TT
     - 411
     - 347.2
     - 351.6
     - 356.2
     - 8.9
     - 4.6
   * - ``pqi``
     - ``clk``
     - FF
     - 12,774
     - 274.8
     - 283.5
     - 294.4
     - 19.6
     - 8.4
   * - ``pqi``
     - ``axil_clk``
     - FF
     - 411
     - 277.5
     - 282.2
     - 287.1
     - 9.6
     - 4.9
   * - ``pqi_rev2``
     - ``clk``
     - SS
     - 12,774
     - 447.0
     - 458.5
     - 469.3
     - 22.3
     - 11.5
   * - ``pqi_rev2``
     - ``axil_clk``
     - SS
     - 411
     - 467.1
     - 471.7
     - 475.5
     - 8.4
     - 1.4
   * - ``pqi_rev2``
     - ``clk``
     - TT
     - 12,774
     - 334.9
     - 344.0
     - 352.9
     - 18.0
     - 7.4
   * - ``pqi_rev2``
     - ``axil_clk``
     - TT
     - 411
     - 343.2
     - 348.4
     - 350.8
     - 7.6
     - 2.2
   * - ``pqi_rev2``
     - ``clk``
     - FF
     - 12,774
     - 268.7
     - 279.2
     - 288.5
     - 19.8
     - 6.2
   * - ``pqi_rev2``
     - ``axil_clk``
     - FF
     - 411
     - 273.4
     - 278.6
     - 281.9
     - 8.4
     - 3.0
   * - ``pqi7``
     - ``clk``
     - SS
     - 11,498
     - 446.5
     - 457.6
     - 478.1
     - 31.7
     - 20.3
   * - ``pqi7``
     - ``axil_clk``
     - SS
     - 375
     - 466.8
     - 469.5
     - 471.1
     - 4.3
     - 1.6
   * - ``pqi7``
     - ``clk``
     - TT
     - 11,498
     - 327.8
     - 339.6
     - 352.8
     - 25.0
     - 13.1
   * - ``pqi7``
     - ``axil_clk``
     - TT
     - 375
     - 344.8
     - 348.0
     - 350.8
     - 6.0
     - 2.7
   * - ``pqi7``
     - ``clk``
     - FF
     - 11,498
     - 259.9
     - 272.4
     - 284.1
     - 24.2
     - 11.6
   * - ``pqi7``
     - ``axil_clk``
     - FF
     - 375
     - 275.8
     - 279.3
     - 282.5
     - 6.7
     - 3.3

Every mean of the nine-tap outlines lies within the contract's 15 ps. The
furthest is ``axil_clk`` of ``pqi`` at SS, 14.0 ps late (474.0 ps), then
``axil_clk`` of ``pqi_rev2`` at SS, 11.7 ps late. At FF the furthest is
``clk`` of ``pqi``, 8.5 ps late. The port registers of each clock lie
within the spread above of their mean, against the budget of 46.3 ps at SS.
The register counts include the two reset synchronizer flip-flops of each
domain. The macros' clock pins hang on the ``clk`` tree near the registers'
mean. At SS they lie at 438.3 to 460.0 ps in ``pqi``, 435.6 to 467.4 ps in
``pqi_rev2`` and 447.9 to 464.9 ps in ``pqi7``.

The insertion of ``pqi7`` is 457.6 ps (``clk``) and 469.5 ps
(``axil_clk``) at SS, and 272.4 and 279.3 ps at FF. These means happen to
lie within the nine-tap contract as well, but the chip should take them
from the derivative's own models, since no goal of its sign-off holds
them there.

The timing models (``make views``) are written with no driver on the clock
pins, so their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
count from the pin itself and leave the BUFx2's delay out. A chip that
drives the pins through its own buffers adds their delay to the models'
arcs. Read at the slew that the BUFx2 gives the pin, the arcs are the
earliest and latest register arrival from the pin. The two nine-tap models
give the same arrivals within 5.0 ps at SS and FF (``make
views-insertion``).

With the 15 ps of pin skew, the worst crossings of the release keep the
following slacks (``make clock-skew``, runs as in the table above):

.. list-table:: Worst slack of the paths between the clocks with the 15 ps pin skew (ps)
   :header-rows: 1

   * - crossing
     - check
     - ``pqi``
     - ``pqi_rev2``
     - ``pqi7``
   * - ``clk`` to ``axil_clk``
     - setup, SS
     - +173.3
     - +162.3
     - +163.5
   * - ``axil_clk`` to ``clk``
     - setup, SS
     - +190.3
     - +266.6
     - +241.3
   * - ``clk`` to ``axil_clk``
     - hold, FF
     - +48.5
     - +41.1
     - +47.0
   * - ``axil_clk`` to ``clk``
     - hold, FF
     - +42.0
     - +27.2
     - +22.5

The worst setup of a crossing is therefore +173.3 ps in ``pqi``, +162.3 ps
in ``pqi_rev2`` and +163.5 ps in ``pqi7``. The worst hold is +42.0, +27.2
and +22.5 ps, in each level on a path from ``axil_clk`` into the active
weights (``u_csr.cfg_weights``).

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in assertion and release by two flip-flops.
Hold ``rst_n`` low for at least 6 ``clk`` cycles and ``axil_rst_n`` for at
least 6 ``axil_clk`` cycles. The specification (Resets) says what each
reset clears and what the other domain sees.

At power-up both reset pins must be low together for at least 2
``axil_clk`` cycles (4 ``clk`` cycles), which a power-up that holds both low
for 6 ``axil_clk`` cycles meets. Until both resets have been low together,
the pairing of the two streams is undefined: the input stage's trackers,
reference FIFO and the register behind ``ref_ready`` keep their power-up
state, ``rst_n`` alone does not set them, camera pixels may count in
REF_MISSING and ``ref_ready`` may stay low. Only both resets together clear
the stream alignment, so after power-up the chip should assert both only
with both streams stopped at a frame boundary (specification, section
Resets).

The reset pins have no budget, since the block bounds each path from a
reset pin to its first register by one ``clk`` period with the clock
latency left out. ``test_mode`` bypasses both synchronizers and must be
tied low in mission mode. All of this holds for ``pqi7`` as well.

Port timing
-----------

The budgets are external delays from the mean clock arrival at the block's
registers, and they are the same in all three outlines. Each block meets
them in both modes at every corner (sign-off's slack, sdc and clocks
checks). The timing models give each input's setup and each output's
clock-to-output at the clock pins. Adding the mean arrival turns them into
the budgets' terms:

.. list-table:: Mission mode at SS, tightest port of each interface and its margin (ps), from the SS timing models (``make views``)
   :header-rows: 1

   * - interface
     - budget
     - ``pqi``
     - margin
     - ``pqi_rev2``
     - margin
     - ``pqi7``
     - margin
   * - camera stream in
     - 330
     - ``cam_data[31]``
     - 194.4
     - ``cam_sol``
     - 199.0
     - ``cam_data[4]``
     - 198.9
   * - reference stream in
     - 330
     - ``ref_data[12]``
     - 166.0
     - ``ref_data[24]``
     - 155.8
     - ``ref_data[25]``
     - 149.0
   * - ``ref_ready`` out
     - 330
     - ``ref_ready``
     - 168.6
     - ``ref_ready``
     - 147.5
     - ``ref_ready``
     - 157.5
   * - ``rec_tready`` in
     - 460
     - ``rec_tready``
     - 3.0
     - ``rec_tready``
     - 21.9
     - ``rec_tready``
     - 33.2
   * - record stream out
     - 460
     - ``rec_tvalid``
     - 115.7
     - ``rec_tvalid``
     - 105.6
     - ``rec_tvalid``
     - 76.3
   * - AXI4-Lite in
     - 1,020 (``axil_clk``)
     - ``axil_awaddr[4]``
     - 363.0
     - ``axil_wdata[14]``
     - 387.0
     - ``axil_wdata[1]``
     - 416.8
   * - AXI4-Lite out
     - 1,020 (``axil_clk``)
     - ``axil_wready``
     - 373.5
     - ``axil_rdata[28]``
     - 395.7
     - ``axil_rdata[13]``
     - 475.8
   * - scan in
     - 330
     - ``scan_in[12]``
     - 146.6
     - ``scan_in[7]``
     - 154.0
     - ``scan_in[7]``
     - 134.1
   * - scan out
     - 330
     - ``scan_out[7]``
     - 193.0
     - ``scan_out[14]``
     - 213.2
     - ``scan_out[10]``
     - 194.1

The margin is the period less the uncertainty, less the budget, the BUFx2
driver and the model's setup or clock-to-output (times 1.05), with the mean
arrival taken into account (late for inputs, early for outputs). The
uncertainty is 30 ps, and 45 ps for ``scan_in[7]`` and ``scan_out[7]``,
whose budgets count from ``clk`` while their registers are on
``axil_clk``, so that they carry the pin skew. Against the block's own
timing under its constraints, the margins are off by -0.1 to +48.7 ps in
``pqi``, -2.1 to +66.7 ps in ``pqi_rev2`` and -3.0 to +47.9 ps in
``pqi7``. They are mostly pessimistic, because the driver here sees the
pin's whole capacitance, but up to 3.0 ps optimistic.

The tightest, ``rec_tready``, fans out to the output registers of the record
stream. It has 23.7 ps under the block's own constraints in ``pqi`` (43.7 ps
in ``pqi_rev2``, 54.9 ps in ``pqi7``), and the whole run's worst setup path
of ``pqi`` (+30.6 ps) runs from it to ``u_recout.rec_tdata[23]``. That path
carries five hold buffers of the layout's hold repair, 171 ps at SS, where
the worst ``rec_tready`` paths of ``pqi_rev2`` and ``pqi7`` carry four (122
and 128 ps), and ``rec_tready`` keeps +39.7 ps of hold at FF with an ideal
driver (section Input hold). The chip's timing of the record stream should
watch this port most closely. No port path starts or ends at a macro, so
none of these rests on the macros' typical-only views.

In shift mode every port fits its 3 ns budget with over 3.1 ns to spare. The
tightest is the path from ``rst_n`` to ``ref_ready``: 3,275.3 ps in
``pqi``, 3,165.6 ps in ``pqi_rev2`` and 3,396.5 ps in ``pqi7``.

Input hold
----------

The chip may drive every input straight from its own register, with no
BUFx2 in front. Each layout repairs hold for an ideal driver
(specification, section Clock tree and scan), while the sign-off still
times the inputs behind the BUFx2 of the constraints. ``make input-hold``
times every input at FF in mission mode with ideal drivers on the whole
run's parasitics, and fails if any input misses hold.

.. list-table:: Input hold at FF with ideal drivers, ``make input-hold`` on the whole runs
   :header-rows: 1

   * - outline
     - inputs timed
     - below 0
     - worst
     - next four
   * - ``pqi``
     - 147
     - none
     - +20.9 ps (``ref_data[29]``)
     - ``ref_data[30]`` 21.1, ``ref_data[35]`` 21.4, ``cam_data[33]`` 22.0,
       ``ref_data[9]`` 22.1 ps
   * - ``pqi_rev2``
     - 147
     - none
     - +24.4 ps (``scan_in[5]``)
     - ``scan_in[0]`` 24.6, ``scan_in[8]`` 25.5, ``scan_in[2]`` 26.6,
       ``scan_in[12]`` 26.7 ps
   * - ``pqi7``
     - 147
     - none
     - +18.0 ps (``scan_in[2]``)
     - ``scan_in[3]`` 21.6, ``scan_in[0]`` 22.0, ``scan_in[14]`` 22.2,
       ``scan_in[6]`` 22.7 ps

The 19 inputs with no hold path in mission mode are the two clock pins,
``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_en``, and 13 AXI4-Lite
address, data and strobe bits that no register reads (``axil_araddr[1:0]``,
``axil_awaddr[1:0]``, ``axil_wdata[31:24]``, ``axil_wstrb[3]``). The scan
inputs are timed to the scan input pins of their first flip-flops. Shift
mode is not part of the check, and its inputs keep the 3 ns scan budgets.

Test
----

``test_mode`` high bypasses the reset synchronizers and opens every clock
gate. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each in one
clock domain:

.. list-table:: Flip-flops per chain, from the pin tables, checked by the floorplan check on the placed and final layouts and by ``make scan-shift``
   :header-rows: 1

   * - chain
     - domain
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - 0 to 5
     - ``clk``
     - 852 each
     - 767 each
   * - 6
     - ``clk``
     - 852
     - 766
   * - 7
     - ``axil_clk``
     - 409
     - 373
   * - 8 to 15
     - ``clk``
     - 851 each
     - 766 each
   * - all sixteen
     -
     - 13,181, 136 of them spares
     - 11,869, 108 of them spares
   * - shift cycles to load one pattern
     -
     - 852
     - 767

A spare flip-flop has its D pin on a tie-low net (specification, section
Spare cells), so it captures 0 until a metal change uses it. The chip's
test access and the pattern set address the chains by index, so this map is
part of the pins' contract. The indexes and domains are the same in all
three outlines, and the lengths are the same in both nine-tap outlines. The
map is fixed in each pin table (one row per chain after the pins),
stitching takes each domain's indexes from it, and the floorplan check
traces every chain of the placed and the final layout and compares its
index, domain and length with the table.

Shift with ``test_mode`` and ``scan_en`` high and capture with ``scan_en``
low, both at up to 100 MHz on both clock pins. Every scan flip-flop has an
inverted output only, so each stage inverts the shifted bit. A pattern is
loaded into all sixteen chains at once, in as many shift cycles as the
longest chain holds flip-flops (table above). The gate-level shift check
(``make scan-shift``) shifts a random pattern 128 cycles beyond the longest
chain and checks that each chain returns it after exactly as many cycles as
it holds flip-flops. It passed in every level: 16 chains, 13,181
flip-flops and 980 cycles in the nine-tap outlines, 11,869 flip-flops and
895 cycles in ``pqi7``. The reset synchronizers are on no chain. Scan ports have a 3 ns budget in
shift.

Power
-----

The block's grid ends on M7: vertical straps 0.544 um wide at a 5.4 um
pitch, alternating VDD and VSS, which are the block's supply pins in the
LEF. M8 and M9 are left to the chip. The chip must cross every outline with
horizontal M8 straps over its full height in this pattern, fed from M9:

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - straps
     - on M8, running east-west across the whole block, 2 um wide
   * - rails
     - in VDD/VSS pairs with a 2 um gap, VDD to the south
   * - pitch and phase
     - one pair every 40 um of height, the first pair's centre 20 um above
       the block's origin, so VDD at y = 18 + 40k um and VSS at
       y = 22 + 40k um
   * - share of M8
     - 10% over the block
   * - connection
     - vias to every M7 strap of the same net that they cross

The pattern treats both rails alike. Their straps lie 4 um apart, so neither
rail is fed further from the south band, where the small macros sit. The
IR-drop analysis feeds the block at the centre of every such crossing (the
power sources of each outline's sign-off configuration, generated from its
final DEF and checked against it by ``make check-power-sources``), so its
figures hold for the chip's grid only if that grid provides these straps.
The drop in the chip's grid adds to the block's, and the block keeps to half
of the 3% limit on each rail.

.. list-table:: Static IR drop on the workload run, whole runs
   :header-rows: 1

   * - outline
     - rail
     - drop in the block
     - worst point
     - share of the 3% limit
     - left to the chip grid
   * - ``pqi``
     - VDD
     - 1.02% (7.16 mV)
     - ``macro_clock_trim_buffer_12_1`` at (40.3, 734.7) um
     - 34%
     - 1.98%
   * - ``pqi``
     - VSS
     - 0.63% (4.40 mV)
     - ``clkbuf_0_u_hfilter__02563_`` at (103.2, 247.9) um
     - 21%
     - 2.37%
   * - ``pqi_rev2``
     - VDD
     - 0.94% (6.56 mV)
     - ``macro_clock_trim_buffer_14_0`` at (40.3, 401.0) um
     - 31%
     - 2.06%
   * - ``pqi_rev2``
     - VSS
     - 0.71% (4.96 mV)
     - ``u_blob.u_runs.next_label_q[2][5]$_DFFE_PP_`` at (75.0, 43.2) um
     - 24%
     - 2.29%
   * - ``pqi7``
     - VDD
     - 0.87% (6.09 mV)
     - ``clkbuf_12_4__f_clk`` at (99.4, 477.6) um
     - 29%
     - 2.13%
   * - ``pqi7``
     - VSS
     - 0.73% (5.09 mV)
     - ``clock_pad_buffer_clk_0`` at (27.5, 327.2) um
     - 24%
     - 2.27%

The analysis feeds ``pqi`` at 684 crossings, ``pqi_rev2`` at 612 and
``pqi7`` at 528. The worst VDD points of both nine-tap outlines lie in
channel A, at trim buffers of the macros' clock chains, that of ``pqi`` at
the north end. The worst VSS point of ``pqi`` lies in the centre channel and
that of ``pqi_rev2`` in the south band. In ``pqi7`` the worst VDD point lies
in the centre channel and the worst VSS point at the west end of channel A
at mid-height, where the clock enters.

Power on the workload run at TT is 61.7 mW in ``pqi`` and 62.0 mW in
``pqi_rev2``, of which the clock network takes 9.0 and 9.1 mW, and 51.2 mW
in ``pqi7``, of which the clock network takes 7.7 mW. The spare
flip-flops' clock pins are inside these figures. The sign-off counts the
specification's 1.5 mW for each line-buffer macro and 0.5 mW for each other
one, plus the switching power of the nets that the macros drive: 27.1 mW in
``pqi`` (26.5 mW and 0.65 mW), 27.2 mW in ``pqi_rev2`` (26.5 mW and
0.67 mW) and 20.9 mW in ``pqi7`` (20.5 mW and 0.39 mW). It reads the
macros' timing from the kit's Liberty but their power from the
specification alone, since the kit's files carry internal power and leakage
of their own (about 3.0 mW a macro) which would count it twice. The macros'
figures have no activity behind them, so the power and the drop are
estimates.

Views
-----

``make views`` writes the hand-off views of the final layout into
build/OUTLINE/views/ and reads each one back as the chip would. A view that
cannot be written or read back fails the target. None is committed. The
files below are those of ``pqi``. Those of the other outlines carry their
own name in place of ``pqi`` (``pqi_rev2.lef``, ``pqi7_func_SS.lib`` and so
on). The cell inside is ``pqi`` in both nine-tap outlines and ``pqi7`` in
the derivative.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pqi.gds``
     - the final GDS
   * - ``pqi.lef``
     - outline, the 290 signal pins on their layer and place, VDD and VSS as
       their M7 straps, obstructions over the whole outline on M1 to M7,
       nothing on M8 or M9
   * - ``pqi_MODE_CORNER.lib``
     - timing model of the cell in ps and fF, for ``func`` and ``shift``
       at SS, TT and FF
   * - ``pqi.v``, ``pqi_physical.v``
     - netlist without and with taps, fill and decaps
   * - ``pqi_SS.spef``, ``pqi_TT.spef``, ``pqi_FF.spef``
     - parasitics of one extraction
   * - ``pqi_func.sdc``, ``pqi_shift.sdc``
     - each mode's constraints as the timer holds them, every budget tied to
       its reference register at SS, nothing sourced
   * - ``pqi_ports_MODE_SS.tsv``
     - the port timing table, one row per arc

The platform has one set of extraction rules with a single model, so the
block is extracted once and the same SPEF serves every corner. The corners
differ only in their Liberty. Each timing model is written in a timer
session with one corner loaded, because with several corners loaded a fast
model takes the slow clock-to-output, which hides hold misses at the top.
The constraints are read there without the BUFx2 on every input, because
the model would count the clock port's driver into every arc (about 25 ps).
The SRAM macros have a typical view only, derated by 10% at the other
corners, so arcs through them are estimates.

The models' clock-to-output and clock-tree arcs carry no on-chip variation,
while their setup and hold values include it. The chip must apply its own
cell derate to each block instance (the block uses 0.95 and 1.05). Without
it the models' clock-to-output reads shorter than the block's own timing at
SS.

What is read back in the release build:

.. list-table:: Read-back of ``make views``
   :header-rows: 1

   * - view
     - check
     - ``pqi``
     - ``pqi_rev2``
     - ``pqi7``
   * - GDS
     - top cell and outline, in KLayout
     - ``pqi``, 209.196 x 738.99 um
     - ``pqi``, 187.92 x 738.99 um
     - ``pqi7``, 184.896 x 651.51 um
   * - LEF
     - compared with the DEF pin by pin, and with the frozen pins and size
       (flow/views/lef_pins_OUTLINE.txt, those of release 1.1 in the
       nine-tap outlines and of the first layout of ``pqi7``)
     - 290 signal pins, 292 pins and the size equal, 38 M7 straps a rail
     - the same, 34 M7 straps a rail
     - the same, 33 M7 straps a rail
   * - LEF in an empty top
     - the 290 nets routed, the M8 grid joined to both supplies
     - no net without a wire, 2,584 vias a rail
     - no net without a wire, 2,312 vias a rail
     - no net without a wire, 1,980 vias a rail
   * - netlists
     - linked, instance count against the DEF
     - both agree with the DEF's 381,139 components (72,776 without taps,
       fill and decaps)
     - 326,774 (72,509)
     - 309,232 (63,795)
   * - SDC
     - with the netlist and SPEF, nothing read from outside
     - stand alone
     - stand alone
     - stand alone
   * - models
     - every port's slack in a top with the LEF, against the block's own, in
       both modes at every corner (limit 2 ps)
     - within 1.03 ps
     - within 1.33 ps
     - within 1.16 ps

The SPEF is not compared with the sign-off extraction, and the views' GDS is
not checked for DRC or LVS again. ``make views-selftest`` showed each
read-back check failing on a bad view in every level. Once both nine-tap
outlines' views are written, ``make views-insertion`` reads the clock-tree
arcs of both models at SS and FF, at the slew of a BUFx2 on each clock pin,
and fails if the outlines' earliest or latest arrivals differ by more than
15 ps. In the release build they differed by at most 4.7 ps (``clk``) and
5.0 ps (``axil_clk``), and its self-test failed on a bad input as it
should.

Outlines compared
-----------------

.. list-table:: Whole runs and own checks
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
     - ``pqi7``
   * - die area
     - 154,594 um2
     - 138,871 um2
     - 120,462 um2
   * - starting and placed utilization
     - 42.96%, 45.1%
     - 47.97%, 50.3%
     - 43.01%, 45.3%
   * - placed cells, cell area
     - 72,755, 10,728 um2
     - 72,488, 10,744 um2
     - 63,778, 9,557 um2
   * - setup slack, SS
     - +30.6 ps
     - +50.8 ps
     - +51.4 ps
   * - hold slack, FF
     - +13.4 ps
     - +11.0 ps
     - +12.6 ps
   * - worst max slew, SS
     - 227.4 ps of 320
     - 254.0 ps of 320
     - 263.2 ps of 320
   * - clock-path slew, own check, SS
     - 52.1 ps of 60
     - 51.7 ps of 60
     - 53.0 ps of 60
   * - scan-enable slew, own check, SS
     - 170.1 ps of 320
     - 203.9 ps of 320
     - 141.9 ps of 320
   * - mean insertion at SS, ``clk`` and ``axil_clk``
     - 461.5 ps, 474.0 ps
     - 458.5 ps, 471.7 ps
     - 457.6 ps, 469.5 ps
   * - input hold with ideal drivers, FF
     - +20.9 ps (``ref_data[29]``)
     - +24.4 ps (``scan_in[5]``)
     - +18.0 ps (``scan_in[2]``)
   * - IR drop, VDD and VSS
     - 1.02%, 0.63%
     - 0.94%, 0.71%
     - 0.87%, 0.73%
   * - power, workload at TT
     - 61.7 mW
     - 62.0 mW
     - 51.2 mW
   * - wire length
     - 572,829 um
     - 558,001 um
     - 453,255 um
   * - SLVT share of the logic cells
     - 8.81%
     - 14.65%
     - 12.63%

The narrower nine-tap outline packs the same logic into 10% less core. In
the release build it has 267 fewer placed cells than the base, 2.6% less
wire and 20.2 ps more setup margin. The worst setup path of ``pqi`` runs
from ``rec_tready`` into the record output (section Port timing), while
that of ``pqi_rev2`` lies in a multiplier of the score's weights
(``u_score.g_channel[1].u_weight``). Its VDD drop is 0.09 points lower and
its power 0.4 mW higher.

The derivative has 22% less die than ``pqi``, 8,977 fewer placed cells and
21% less wire. Its power is 10.5 mW lower, 6.3 mW of it in the macros,
since it has four line-buffer macros fewer. Its worst setup path lies in a
multiplier of the horizontal filter (``u_hfilter.g_channel[1]``), with
20.8 ps more margin than ``pqi``. Its worst slew at SS is 35.8 ps higher
than that of ``pqi``, at a cell of the line buffer (``u_linebuf``), and
stays within the limit.
