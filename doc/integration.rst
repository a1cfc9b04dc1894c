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
build folder, every level passed its recorded whole sign-off run, its
release run, every own check, the equivalence proof of its final netlist
and its views, and the two nine-tap models' clock insertion lay within
5.0 ps of each other at SS and FF (run record "Release 3.0 builds", third
build). The README's table of targets gives that build's figures. The
figure tables of this note have not been redrawn from that build yet: they
give the release candidate 740a5eb and the working build, each as its
caption says, and where they differ from the README, the README holds for
release 3.0. In that build the tightest port margin of ``pqi`` is 3.0 ps at
``rec_tready`` in the SS model, and its ``clk`` and ``axil_clk`` crossings
keep at least +162.3 ps of setup at SS and +22.5 ps of hold at FF with the
15 ps pin skew in every level.

The release candidate is commit 740a5eb. In a clean checkout of it with an
empty build folder, ``make signoff`` signs off one level after the other.
For each level it runs the floorplan checks, the whole sign-off run, the
project's own checks on that run's layout and parasitics, the equivalence
check of the final netlist with the RTL, and ``make views`` with its
self-test. The figures of ``pqi`` and ``pqi_rev2`` come from that checkout,
and those tables name them "the release candidate 740a5eb". The whole runs
of both ended in SIGNOFF PASS (28 passed). Every step of the sign-off of
``pqi`` passed. That of ``pqi_rev2`` failed on one item of its floorplan
check, the spare flip-flops near the register block (section Outlines), and
every other step passed. The figures of ``pqi7`` come from the working build
of the same RTL, constraints and layout scripts (the layout of commit
e571e7f, which differs from 740a5eb only in documents and in the sign-off's
make rules). Its whole run ended in SIGNOFF PASS (28 passed), and the
project's own checks followed on the same layout. Those tables name them
"the working build". Setup figures are at SS (0.63 V, 100 C) and hold
figures at FF. Each table names the run that made its figures.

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
  it, and the chip should assert both only at power-up or with both streams
  stopped at a frame boundary. ``ref_ready`` rises with the synchronized
  reset, and the pipeline takes a ``cam_sof`` from the third ``clk`` edge
  after the release (specification, section Resets).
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
     - +41.4 ps
     - +42.9 ps
     - +42.6 ps
   * - hold slack, FF
     - +11.1 ps
     - +13.9 ps
     - +12.2 ps
     - +13.0 ps
   * - mean insertion, ``clk``, SS and FF
     - 453.2, 276.2 ps
     - 455.4, 274.5 ps
     - 456.4, 277.2 ps
     - 458.7, 274.0 ps
   * - mean insertion, ``axil_clk``, SS and FF
     - 467.6, 283.8 ps
     - 456.2, 274.3 ps
     - 462.1, 279.9 ps
     - 460.3, 277.0 ps
   * - tightest port margin, SS model
     - 52.4 ps (``rec_tready``)
     - 15.9 ps (``rec_tready``)
     - 20.3 ps (``rec_tready``)
     - 21.6 ps (``rec_tready``)
   * - input hold with ideal drivers, FF
     - +19.4 ps (``ref_data[19]``)
     - +18.1 ps (``axil_wdata[16]``)
     - +19.8 ps (``scan_in[5]``)
     - +22.6 ps (``cam_data[4]``)
   * - IR drop, VDD and VSS
     - 0.78%, 0.74%
     - 1.37%, 0.85%
     - 0.84%, 0.58%
     - 1.22%, 0.70%
   * - power, workload at TT
     - 61.6 mW
     - 61.5 mW
     - 61.7 mW
     - 60.8 mW
   * - placed cells
     - 71,637
     - 71,587
     - 71,527
     - 71,143
   * - spare cells (flip-flops)
     - 1,035 (136)
     - 1,059 (136)
     - 1,035 (136)
     - 1,059 (136)
   * - flip-flops on the scan chains, shift cycles of a load
     - 13,107, 847
     - 13,099, 846
     - 13,107, 847
     - 13,099, 846

The columns of release 2.1 are from its release checkout of e0ea1a5 (release
history, section Release 2.1), where the metal change kept release 2.0's
cells. Those of release 3.0 are from the whole runs of the release candidate
740a5eb, their own checks (input hold, scan shift) and their views (port
margin). The largest moves are in the IR drop and the port margin. The VDD
drop rose by 0.59 points to 1.37% in ``pqi`` and by 0.38 points to 1.22% in
``pqi_rev2``, in both at a leaf buffer of the ``clk`` tree in channel A, and
both stay within the block's 1.5% (section Power). The tightest port margin
of the SS model of ``pqi`` fell from 52.4 to 15.9 ps, while that of
``pqi_rev2`` rose from 20.3 to 21.6 ps, at ``rec_tready`` in all four
(section Port timing). The mean insertion of ``axil_clk`` in ``pqi`` moved
most, 11.4 ps earlier at SS and 9.5 ps earlier at FF, which brings it nearer
the contract.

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

.. list-table:: Outlines, from the pin tables, the floorplan checks and the whole runs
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
     - 42.99%
     - 48.00%
     - 42.99%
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
     - 71,587
     - 71,143
     - 62,777
   * - cell name in the views
     - ``pqi``
     - ``pqi``
     - ``pqi7``

The figures of ``pqi`` and ``pqi_rev2`` are from the release candidate
740a5eb and those of ``pqi7`` from the working build. The starting
utilization is that of the floorplan check over the synthesized netlist.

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

The floorplan check of ``pqi_rev2`` in the release candidate fails on one
item, in the placed and in the final layout. Its register block's cells
gather further north than in ``pqi`` (median place at (97.6, 436.1) um
against (99.5, 416.9) um), and only 4 ``axil_clk`` spare flip-flops lie
within 30 um of that place, where the check wants 8. Of ``clk`` it finds
the 8 that it wants. This limits a later metal change in the register block
of that outline, and no figure of this note depends on it. Commit 7c47b26
holds the register block in a placement fence around its spare clusters
(specification, section Spare cells), and in the working build the check
then passes in every level at the placed and the final stage. The release
is built from a commit that holds the fence, and its figures replace those
of the candidate in this note.

Pins
----

The pin positions are the chip's contract. The nine-tap outlines' pins are
frozen in flow/pins.csv, a table generated from the placement of the base
outline that passed sign-off, and those of ``pqi7`` in flow/pins_pqi7.csv,
derived from it for the derivative's outline. Every layout places its pins
from its table, so a rebuild cannot move a pin. The floorplan check compares
the placed pins with the table, and it found all 290 in place in ``pqi`` and
``pqi_rev2`` of the release candidate 740a5eb and in ``pqi7`` of the working
build, in the placed and in the final layout. Positions below are pin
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
block's registers. The chip's clock tree must therefore deliver both pins
with the same edge. This holds for all three outlines.

Both clocks of both nine-tap outlines reach their registers at one mean
insertion delay, which the chip's tree is built to: 460 ps at SS and 275 ps
at FF, each within 15 ps. The reference point is the clock pin driven by a
BUFx2_ASAP7_75t_R, as the constraints and the sign-off time it, and the
figure is the mean arrival at the registers' clock pins. The sign-off judges
it as goals of both nine-tap outlines (``clock_arrival_CLOCK_func_SS_ns``
and ``_FF_ns``). All eight passed in the whole runs of both outlines of the
release candidate 740a5eb. Each tree is padded after its root buffer to
reach it, so a chip can take either nine-tap outline with the same tree.

``pqi7`` has no such goal. Its insertion is measured on its own layout and
carried by its timing models, and the chip builds the branch that feeds a
``pqi7`` to those figures. A later layout of the derivative may move them.
Its sign-off holds only the spread of the port registers around the mean,
to 5% of the period (46.3 ps) at SS, as in the nine-tap outlines.

.. list-table:: Clock arrival at the block's registers behind the BUFx2 driver (ps), ``make clock-skew`` on the whole runs, ``pqi`` and ``pqi_rev2`` of the release candidate 740a5eb and ``pqi7`` of the working build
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
     - 12,692
     - 445.5
     - 455.4
     - 473.4
     - 27.9
     - 12.6
   * - ``pqi``
     - ``axil_clk``
     - SS
     - 411
     - 453.3
     - 456.2
     - 458.8
     - 5.4
     - 2.7
   * - ``pqi``
     - ``clk``
     - TT
     - 12,692
     - 333.6
     - 340.2
     - 355.7
     - 22.0
     - 14.9
   * - ``pqi``
     - ``axil_clk``
     - TT
     - 411
     - 335.8
     - 340.0
     - 343.8
     - 8.1
     - 3.9
   * - ``pqi``
     - ``clk``
     - FF
     - 12,692
     - 267.2
     - 274.5
     - 291.4
     - 24.2
     - 16.2
   * - ``pqi``
     - ``axil_clk``
     - FF
     - 411
     - 269.3
     - 274.3
     - 279.1
     - 9.8
     - 4.8
   * - ``pqi_rev2``
     - ``clk``
     - SS
     - 12,692
     - 442.4
     - 458.7
     - 477.9
     - 35.4
     - 19.1
   * - ``pqi_rev2``
     - ``axil_clk``
     - SS
     - 411
     - 450.7
     - 460.3
     - 471.6
     - 20.9
     - 9.6
   * - ``pqi_rev2``
     - ``clk``
     - TT
     - 12,692
     - 328.3
     - 341.1
     - 353.2
     - 24.9
     - 12.1
   * - ``pqi_rev2``
     - ``axil_clk``
     - TT
     - 411
     - 337.4
     - 343.7
     - 351.5
     - 14.1
     - 6.2
   * - ``pqi_rev2``
     - ``clk``
     - FF
     - 12,692
     - 260.3
     - 274.0
     - 282.7
     - 22.4
     - 8.4
   * - ``pqi_rev2``
     - ``axil_clk``
     - FF
     - 411
     - 272.3
     - 277.0
     - 283.3
     - 11.0
     - 4.7
   * - ``pqi7``
     - ``clk``
     - SS
     - 11,416
     - 452.6
     - 463.7
     - 480.4
     - 27.8
     - 8.8
   * - ``pqi7``
     - ``axil_clk``
     - SS
     - 375
     - 461.9
     - 468.5
     - 475.9
     - 14.1
     - 2.5
   * - ``pqi7``
     - ``clk``
     - TT
     - 11,416
     - 335.8
     - 345.9
     - 355.3
     - 19.5
     - 6.5
   * - ``pqi7``
     - ``axil_clk``
     - TT
     - 375
     - 344.5
     - 350.4
     - 355.0
     - 10.5
     - 2.3
   * - ``pqi7``
     - ``clk``
     - FF
     - 11,416
     - 268.0
     - 279.1
     - 286.4
     - 18.3
     - 7.3
   * - ``pqi7``
     - ``axil_clk``
     - FF
     - 375
     - 277.1
     - 283.5
     - 286.7
     - 9.6
     - 2.5

The means of both nine-tap outlines lie within 5 ps of the contract, the
furthest being ``clk`` of ``pqi`` at SS, 4.6 ps early. The port registers of
each clock lie within the spread above of their mean, against the budget of
46.3 ps at SS. The register counts include the two reset synchronizer
flip-flops of each domain. The macros' clock pins hang on the ``clk`` tree
near the registers' mean. At SS they lie at 443.2 to 466.9 ps in ``pqi``,
449.8 to 466.8 ps in ``pqi_rev2`` and 437.2 to 469.6 ps in ``pqi7``.

The insertion of ``pqi7`` is 463.7 ps (``clk``) and 468.5 ps
(``axil_clk``) at SS, and 279.1 and 283.5 ps at FF. These means happen to
lie within the nine-tap contract as well, but the chip should take them
from the derivative's own models, since no goal of its sign-off holds
them there.

The timing models (``make views``) are written with no driver on the clock
pins, so their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
count from the pin itself and leave the BUFx2's delay out. A chip that
drives the pins through its own buffers adds their delay to the models'
arcs. Read at the slew that the BUFx2 gives the pin, the arcs are the
earliest and latest register arrival from the pin.

The block times every crossing between the clocks with these arrivals, from
one edge at both pins. At FF the worst ``clk`` to ``axil_clk`` hold slack is
58.2 ps in ``pqi``, 57.7 ps in ``pqi_rev2`` and 65.1 ps in ``pqi7``, and the
worst ``axil_clk`` to ``clk`` hold slack 25.7, 18.9 and 22.1 ps (``make
clock-skew``, runs as in the table above). A chip that skews the pins
against each other moves the crossing paths' margins and must time them
against the models. In scan shift both pins carry the same 100 MHz scan
clock.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in assertion and release by two flip-flops.
Hold ``rst_n`` low for at least 6 ``clk`` cycles and ``axil_rst_n`` for at
least 6 ``axil_clk`` cycles. The specification (Resets) says what each
reset clears and what the other domain sees. The pins have no budget, since
the block bounds each path from a reset pin to its first register by one
``clk`` period with the clock latency left out. ``test_mode`` bypasses both
synchronizers and must be tied low in mission mode. All of this holds for
``pqi7`` as well.

Port timing
-----------

The budgets are external delays from the mean clock arrival at the block's
registers, and they are the same in all three outlines. Each block meets
them in both modes at every corner (sign-off's slack, sdc and clocks
checks). The timing models give each input's setup and each output's
clock-to-output at the clock pins. Adding the mean arrival turns them into
the budgets' terms:

.. list-table:: Mission mode at SS, from the SS timing models of the release candidate 740a5eb (``make views``)
   :header-rows: 1

   * - interface
     - budget
     - ``pqi``, tightest port
     - margin
     - ``pqi_rev2``, tightest port
     - margin
   * - camera stream in
     - 330
     - ``cam_sol``
     - 182.0
     - ``cam_data[16]``
     - 201.8
   * - reference stream in
     - 330
     - ``ref_data[33]``
     - 166.7
     - ``ref_data[28]``
     - 149.4
   * - ``ref_ready`` out
     - 330
     - ``ref_ready``
     - 210.7
     - ``ref_ready``
     - 194.1
   * - ``rec_tready`` in
     - 460
     - ``rec_tready``
     - 15.9
     - ``rec_tready``
     - 21.6
   * - record stream out
     - 460
     - ``rec_tvalid``
     - 119.2
     - ``rec_tvalid``
     - 123.5
   * - AXI4-Lite in
     - 1,020 (``axil_clk``)
     - ``axil_wdata[9]``
     - 458.8
     - ``axil_wdata[5]``
     - 433.7
   * - AXI4-Lite out
     - 1,020 (``axil_clk``)
     - ``axil_rdata[11]``
     - 482.3
     - ``axil_rdata[2]``
     - 540.0
   * - scan in
     - 330
     - ``scan_in[0]``
     - 156.5
     - ``scan_in[3]``
     - 150.4
   * - scan out
     - 330
     - ``scan_out[10]``
     - 201.3
     - ``scan_out[10]``
     - 213.0

The margin is the period less 30 ps of uncertainty, less the budget, the
BUFx2 driver and the model's setup or clock-to-output (times 1.05), with the
mean arrival taken into account. Against the block's own timing under its
constraints, the margins are off by -6.7 to +46.8 ps in ``pqi`` and -4.7
to +46.7 ps in ``pqi_rev2``. They are mostly pessimistic, because the driver
here sees the pin's whole capacitance, but up to 6.7 ps optimistic. The
tightest, ``rec_tready``, fans out to the output register of the record
stream. It has 36.9 ps under the block's own constraints (41.9 ps in
``pqi_rev2``), and the whole run's worst setup path (+41.4 ps in ``pqi``)
runs from it to ``rec_tdata[52]``. The chip's timing of the record stream
should watch this port most closely. No port path starts or ends at a
macro, so none of these rests on the macros' typical-only views. In shift
mode every port fits its 3 ns budget with over 3.1 ns to spare (3,273.9 ps
in ``pqi`` and 3,171.2 ps in ``pqi_rev2``, from ``rst_n`` to ``ref_ready``).

For ``pqi7`` the whole run of the working build times the same budgets in
both modes at every corner. Its tightest port paths are those of the record
stream as well. At SS, the worst setup path runs from ``rec_tready`` into
``u_recout.next_high_q`` with +32.0 ps, ``rec_tvalid`` leaves with
+131.8 ps, and in shift mode ``rst_n`` reaches ``ref_ready`` with
+3,451.4 ps. These are the sign-off's slacks under the block's own
constraints, not model margins.

Input hold
----------

The chip may drive every input straight from its own register, with no
BUFx2 in front. Each layout repairs hold for an ideal driver
(specification, section Clock tree and scan), while the sign-off still
times the inputs behind the BUFx2 of the constraints. ``make input-hold``
times every input at FF in mission mode with ideal drivers on the whole
run's parasitics, and fails if any input misses hold.

.. list-table:: Input hold at FF with ideal drivers, ``make input-hold`` on the whole runs, ``pqi`` and ``pqi_rev2`` of the release candidate 740a5eb and ``pqi7`` of the working build
   :header-rows: 1

   * - outline
     - inputs timed
     - below 0
     - worst
     - next four
   * - ``pqi``
     - 147
     - none
     - +18.1 ps (``axil_wdata[16]``)
     - ``axil_wdata[0]`` 18.3, ``axil_wstrb[0]`` 18.4, ``scan_in[10]`` 18.4,
       ``axil_wdata[3]`` 18.8 ps
   * - ``pqi_rev2``
     - 147
     - none
     - +22.6 ps (``cam_data[4]``)
     - ``cam_data[31]`` 22.8, ``scan_in[1]`` 22.8, ``cam_data[25]`` 22.9,
       ``cam_data[17]`` 23.4 ps
   * - ``pqi7``
     - 147
     - none
     - +23.3 ps (``cam_data[31]``)
     - ``ref_sol`` 23.7, ``ref_data[22]`` 24.0, ``cam_data[0]`` 24.2,
       ``scan_in[9]`` 24.4 ps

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

.. list-table:: Flip-flops per chain, floorplan check and ``make scan-shift``, ``pqi`` and ``pqi_rev2`` of the release candidate 740a5eb and ``pqi7`` of the working build
   :header-rows: 1

   * - chains
     - domain
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - ``scan_in[0:6]`` to ``scan_out[0:6]``, ``scan_in[8:14]`` to
       ``scan_out[8:14]``
     - ``clk``
     - 846
     - 761
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``clk``
     - 846
     - 760
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``axil_clk``
     - 409
     - 373
   * - all sixteen
     -
     - 13,099, 136 of them spares
     - 11,787, 108 of them spares
   * - shift cycles to load one pattern
     -
     - 846
     - 761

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
it holds flip-flops.
The reset synchronizers are on no chain. Scan ports have a 3 ns budget in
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

.. list-table:: Static IR drop on the workload run, whole runs, ``pqi`` and ``pqi_rev2`` of the release candidate 740a5eb and ``pqi7`` of the working build
   :header-rows: 1

   * - outline
     - rail
     - drop in the block
     - worst point
     - share of the 3% limit
     - left to the chip grid
   * - ``pqi``
     - VDD
     - 1.37% (9.62 mV)
     - ``clkbuf_leaf_467_clk`` at (40.4, 401.5) um
     - 46%
     - 1.63%
   * - ``pqi``
     - VSS
     - 0.85% (5.96 mV)
     - ``clkbuf_leaf_104_clk`` at (112.8, 22.1) um
     - 28%
     - 2.15%
   * - ``pqi_rev2``
     - VDD
     - 1.22% (8.50 mV)
     - ``clkbuf_leaf_322_clk`` at (40.4, 240.0) um
     - 41%
     - 1.78%
   * - ``pqi_rev2``
     - VSS
     - 0.70% (4.92 mV)
     - ``u_blob.u_runs.written_q[1][5]$_SDFFE_PP0P_`` at (60.2, 44.3) um
     - 23%
     - 2.30%
   * - ``pqi7``
     - VDD
     - 1.12% (7.83 mV)
     - ``clock_pad_buffer_clk_1`` at (27.5, 325.9) um
     - 37%
     - 1.88%
   * - ``pqi7``
     - VSS
     - 1.00% (7.01 mV)
     - ``clkbuf_0_clk`` at (27.2, 325.6) um
     - 33%
     - 2.00%

The analysis feeds ``pqi`` at 684 crossings, ``pqi_rev2`` at 612 and
``pqi7`` at 528. The worst VDD points of both nine-tap outlines lie in
channel A and their worst VSS points in the south band. Those of ``pqi7``
lie at the west end of channel A at mid-height on both rails, where the
clock enters.

Power on the workload run at TT is 61.5 mW in ``pqi`` and 60.8 mW in
``pqi_rev2`` (release candidate 740a5eb), of which the clock network takes
8.7 and 8.5 mW, and 51.1 mW in ``pqi7`` (working build), of which the clock
network takes 7.7 mW. The spare flip-flops' clock pins are inside these
figures. The sign-off counts the specification's 1.5 mW for each line-buffer
macro and 0.5 mW for each other one, plus the switching power of the nets
that the macros drive: 27.1 mW in ``pqi`` (26.5 mW and 0.60 mW) and in
``pqi_rev2`` (26.5 mW and 0.62 mW), and 20.9 mW in ``pqi7`` (20.5 mW and
0.38 mW). It reads the macros' timing from the kit's Liberty but their power
from the specification alone, since the kit's files carry internal power and
leakage of their own (about 3.0 mW a macro) which would count it twice. The
macros' figures have no activity behind them, so the power and the drop are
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

What is read back in the release candidate 740a5eb:

.. list-table:: Read-back of ``make views``, release candidate 740a5eb
   :header-rows: 1

   * - view
     - check
     - ``pqi``
     - ``pqi_rev2``
   * - GDS
     - top cell and outline, in KLayout
     - ``pqi``, 209.196 x 738.99 um
     - ``pqi``, 187.92 x 738.99 um
   * - LEF
     - compared with the DEF pin by pin, and with release 1.1's pins and
       size (flow/views/lef_pins_OUTLINE.txt)
     - 290 signal pins, 292 pins and the size equal, 38 M7 straps a rail
     - the same, 34 M7 straps a rail
   * - LEF in an empty top
     - the 290 nets routed, the M8 grid joined to both supplies
     - no net without a wire, 2,584 vias a rail
     - no net without a wire, 2,312 vias a rail
   * - netlists
     - linked, instance count against the DEF
     - both agree with the DEF's 378,538 components (71,608 without taps,
       fill and decaps)
     - 326,346 (71,164)
   * - SDC
     - with the netlist and SPEF, nothing read from outside
     - stand alone
     - stand alone
   * - models
     - every port's slack in a top with the LEF, against the block's own, in
       both modes at every corner (limit 2 ps)
     - within 0.80 ps
     - within 0.99 ps

The SPEF is not compared with the sign-off extraction, and the views' GDS is
not checked for DRC or LVS again. ``make views-selftest`` showed each
read-back check failing on a bad view in both nine-tap outlines. Once both
nine-tap outlines' views are written, ``make views-insertion`` reads the
clock-tree arcs of both models at SS and FF, at the slew of a BUFx2 on each
clock pin, and fails if the outlines' earliest or latest arrivals differ by
more than 15 ps.

Outlines compared
-----------------

.. list-table:: Whole runs and own checks, ``pqi`` and ``pqi_rev2`` of the release candidate 740a5eb and ``pqi7`` of the working build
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
     - 42.99%, 45.0%
     - 48.00%, 50.1%
     - 42.99%, 45.2%
   * - placed cells, cell area
     - 71,587, 10,657 um2
     - 71,143, 10,570 um2
     - 62,777, 9,438 um2
   * - setup slack, SS
     - +41.4 ps
     - +42.6 ps
     - +32.0 ps
   * - hold slack, FF
     - +13.9 ps
     - +13.0 ps
     - +13.6 ps
   * - worst max slew, SS
     - 227.3 ps of 320
     - 271.4 ps of 320
     - 274.1 ps of 320
   * - clock-path slew, own check, SS
     - 45.7 ps of 60
     - 46.6 ps of 60
     - 48.8 ps of 60
   * - scan-enable slew, own check, SS
     - 164.0 ps of 320
     - 162.2 ps of 320
     - 142.9 ps of 320
   * - mean insertion at SS, ``clk`` and ``axil_clk``
     - 455.4 ps, 456.2 ps
     - 458.7 ps, 460.3 ps
     - 463.7 ps, 468.5 ps
   * - input hold with ideal drivers, FF
     - +18.1 ps (``axil_wdata[16]``)
     - +22.6 ps (``cam_data[4]``)
     - +23.3 ps (``cam_data[31]``)
   * - IR drop, VDD and VSS
     - 1.37%, 0.85%
     - 1.22%, 0.70%
     - 1.12%, 1.00%
   * - power, workload at TT
     - 61.5 mW
     - 60.8 mW
     - 51.1 mW
   * - wire length
     - 547,829 um
     - 545,384 um
     - 447,811 um
   * - SLVT share of the logic cells
     - 14.12%
     - 8.24%
     - 14.83%

The narrower nine-tap outline packs the same logic into 10% less core. In
the release candidate it has 444 fewer placed cells than the base, 0.4%
less wire and 1.2 ps more setup margin, and its worst setup path lies in
the horizontal filter's multipliers instead of at ``rec_tready``. Its VDD
drop is 0.15 points lower and its power 0.6 mW lower.

The derivative has 22% less die than ``pqi``, 8,810 fewer placed cells and
18% less wire. Its power is 10.4 mW lower, 6.2 mW of it in the macros,
since it has four line-buffer macros fewer. In ``pqi`` and ``pqi7`` the
worst setup path runs from ``rec_tready`` into the record output, with
9.4 ps less margin in ``pqi7``. The derivative's worst slew at SS is 46.8 ps higher, at the test
enable of a clock gate in the register block (``u_csr.u_stage_weights``),
and stays within the limit.
