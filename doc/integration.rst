Integration notes
=================

The chip places twelve copies of the print-defect scoring unit side by side,
one per 4,096-column camera segment. Each copy is a flat hard block with 21
SRAM macros inside, in one of two outlines: ``pqi``, and ``pqi_rev2``, whose
east edge is moved west to 48% starting utilization. This note is the
hand-off of release 2.0 for both, with the changes that release 2.1 makes
in metal alone. It lists what the chip gets, what it must provide, and the
figures behind both.

Release 2.0 is commit 5cc7d07. It lays both outlines out afresh on the
chip's new base layers. Its figures come from a clean clone of that commit
with an empty build folder. There ``make signoff`` ran the whole sign-off
run of each outline, which ended in SIGNOFF PASS, and then the project's own
checks on that run's layout and parasitics. ``make views`` and ``make
views-insertion`` followed on the same build, and the release run of each
outline ended in SIGNOFF PASS as well (29 passed, the record check against
the whole run's figures among them). The run records are "Release 2.0,
pqi" and "Release 2.0, pqi_rev2". Each table names the run that made its
figures. Setup figures are at SS (0.63 V, 100 C) and hold figures at FF.

Changes in release 2.1
----------------------

Release 2.1 changes the release 2.0 layouts of both outlines in metal alone:
no cell is added, removed, moved or resized, and the pins, the outlines,
the chain map and the clock insertion contract stay. Its figures below are
from the working build (records "Release 2.1, the ECO on pqi" and "Release
2.1, the ECO on pqi_rev2"), whose ECO layouts are byte for byte those of
the release checkout of e0ea1a5; the release's whole runs, views and
release runs there gave the same figures (records "Release 2.1, pqi" and
"Release 2.1, pqi_rev2").

* Each record's beat 1 carries SEQUENCE in bits 62:56 and LOSS in bit 63,
  which read zero before (interface, section Record stream; specification,
  section Record sequence). The ID reads 0x5051_4903 (revision 3), so
  software tells a revision 2 block, whose top byte of beat 1 is zero, by
  the ID. No port, register address or timing budget changes.
* The change takes 66 spare cells in each outline, 8 of them flip-flops on
  ``clk``. The flip-flops keep their places on the clock tree and the scan
  chains, so the chains keep their lengths and the 975 shift cycles, but
  the patterns must be generated again for the changed logic.
* The timing models differ from release 2.0's in three arcs, each through
  the core reset, whose root now also drives the change's eight reset
  gates. The table gives them at SS; every other arc moved by
  0.6 ps or less, and the mean insertion by 0.1 ps. Both outlines' ECO
  models stay within the insertion contract (``make views-insertion
  INSERTION_SUFFIX=_record_sequence``: ``clk`` 12.7 ps apart at the minimum
  at SS, 1.1 ps at the maximum at FF).

.. list-table:: Timing model arcs at SS, release 2.0 against 2.1
   :header-rows: 1

   * - arc
     - ``pqi``, 2.0
     - ``pqi``, 2.1
     - ``pqi_rev2``, 2.0
     - ``pqi_rev2``, 2.1
   * - ``clk`` to ``rec_tvalid``, func
     - 700.8 ps (margin 132.5)
     - 753.7 ps (79.6)
     - 733.3 ps (101.4)
     - 751.7 ps (83.1)
   * - ``clk`` to ``ref_ready``, func
     - 784.7 ps (178.5)
     - 814.5 ps (148.8)
     - 855.9 ps (108.8)
     - 868.6 ps (96.2)
   * - tightest port margin, func
     - 52.4 ps (``rec_tready``)
     - 52.4 ps (``rec_tready``)
     - 19.9 ps (``rec_tready``)
     - 20.3 ps (``rec_tready``)

The spare cells left after the change, in the clusters that it touched
(``scripts/spares_left.py``; flip-flops and gates apart, tie cells not
counted):

.. include:: spares_left.rst

Changes in release 2.0
----------------------

Nothing changes in function from release 1.2. The ports, the register map
with MIN_AREA at 0x01C, the ID 0x5051_4902, the pins, the outlines and the
clock insertion contract stay as they are, and the LEF abstract of each
outline has the pins and the size of release 1.1's, as release 1.2's had.
The chip must take the following into account.

* The ID's low byte, the revision, now comes from one tie cell per bit
  (specification, section Revision). A change made in metal after release
  2.0 can therefore give the changed block its own revision, and software
  tells a changed block by its revision. Release 2.0 reads revision 0x02,
  as release 1.2 did.
* The scan chains are stitched afresh and hold the spare flip-flops too.
  With the same indexes and domains, chains 0 to 6 and 8 now hold 847
  flip-flops, chains 9 to 15 hold 846 and chain 7 holds 409, and a pattern
  shifts in 975 cycles instead of 967. The patterns must be generated again
  (section Test).
* The chip no longer needs a BUFx2 in front of each input. Hold is repaired
  for an ideal driver, and every timed input of both outlines meets hold at
  FF with no driver, by 19.7 ps or more (section Input hold).
* The base layers carry 1,035 spare cells in 31 clusters, at the same places
  in both outlines, for changes made in metal alone (specification, section
  Spare cells). Their 136 flip-flops hang on the clock trees and sit on the
  scan chains, so their clock load is inside the insertion figures and the
  power below.
* Some figures moved. The tightest port margin of the SS models rose from
  19.9 to 52.4 ps in ``pqi`` and fell from 31.9 to 19.9 ps in ``pqi_rev2``,
  both now at ``rec_tready``. The largest move in mean insertion is
  ``axil_clk`` of ``pqi`` at FF, 13.3 ps later at 283.8 ps, and every mean
  stays within the contract. Power rose by 0.5 mW in ``pqi`` and 0.4 mW in
  ``pqi_rev2``.

.. list-table:: Release 1.2 against release 2.0
   :header-rows: 1

   * - figure
     - ``pqi``, 1.2
     - ``pqi``, 2.0
     - ``pqi_rev2``, 1.2
     - ``pqi_rev2``, 2.0
   * - setup slack, SS
     - +22.8 ps
     - +52.6 ps
     - +59.8 ps
     - +43.1 ps
   * - hold slack, FF
     - +13.4 ps
     - +11.1 ps
     - +13.0 ps
     - +12.2 ps
   * - mean insertion, ``clk``, SS and FF
     - 462.4, 281.0 ps
     - 453.2, 276.2 ps
     - 457.1, 275.1 ps
     - 456.3, 277.1 ps
   * - mean insertion, ``axil_clk``, SS and FF
     - 461.6, 270.5 ps
     - 467.6, 283.8 ps
     - 470.1, 285.8 ps
     - 462.1, 279.9 ps
   * - tightest port margin, SS model
     - 19.9 ps (``rec_tready``)
     - 52.4 ps (``rec_tready``)
     - 31.9 ps (``rec_tvalid``)
     - 19.9 ps (``rec_tready``)
   * - input hold with ideal drivers, FF
     - -2.2 ps (``ref_data[29]``)
     - +19.7 ps (``ref_data[19]``)
     - -3.6 ps (``cam_sof``)
     - +19.9 ps (``axil_wdata[5]``)
   * - IR drop, VDD and VSS
     - 0.92%, 0.61%
     - 0.78%, 0.74%
     - 1.06%, 0.55%
     - 0.84%, 0.58%
   * - power, workload at TT
     - 61.1 mW
     - 61.6 mW
     - 61.3 mW
     - 61.7 mW
   * - placed cells
     - 70,802
     - 71,637
     - 71,374
     - 71,527
   * - flip-flops on the scan chains, shift cycles
     - 12,971, 967
     - 13,107, 975
     - 12,971, 967
     - 13,107, 975

The columns of release 1.2 are from its whole runs, views and ``make
input-hold`` in a clean checkout of 5a7c51d (records "Release 1.2, pqi" and
"Release 1.2, pqi_rev2"). Those of release 2.0 are from the whole runs of
5cc7d07 (slack, insertion, IR drop, power, cells), the own checks of the
same ``make signoff`` (input hold, scan shift) and ``make views`` of the
same build (port margins). The hold slack of ``pqi_rev2`` is that of shift
mode, and mission mode has +13.3 ps.

Outlines
--------

.. list-table:: Release 2.0, whole runs and floorplan check
   :header-rows: 1

   * - item
     - ``pqi``
     - ``pqi_rev2``
   * - die (um)
     - 209.196 x 738.990
     - 187.920 x 738.990
   * - core (um)
     - 203.796 x 733.590, from (2.700, 2.700)
     - 182.520 x 733.590, from (2.700, 2.700)
   * - starting utilization
     - 42.98%
     - 47.99%
   * - SRAM macros
     - 21, at the same places in both
     - 21
   * - spare cells
     - 1,035 in 31 clusters, at the same places in both
     - 1,035
   * - placed cells (logic, buffers, clock tree, spares)
     - 71,637
     - 71,527
   * - cell name in the views
     - ``pqi``
     - ``pqi``

The second outline is the first with its east edge 21.276 um (394 sites)
further west along the full height. Nothing else moves. The macros, the
spare cells, the west, north and south pins and the power grid west of the
strip are identical, and the reference pins keep their heights on the new
edge. The other cells are placed and routed afresh in each outline, so
timing figures differ between them. Both views name their cell ``pqi``,
because a chip takes one outline or the other, not both under one name.

Pins
----

The pin positions are the chip's contract. They are frozen in
flow/pins.csv, a table generated from the placement of the base outline
that passed sign-off, and both outlines place every pin from it, so a
rebuild cannot move a pin. The floorplan check compares the placed pins
with the table, and in release 2.0 it found all 290 in place in both
outlines. Positions below are pin centres in um from the die's lower left
corner. West and east pins are 0.070 x 0.032 um on M6, north and south pins
0.024 x 0.084 um on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position
   * - west
     - ``cam_data[0:35]``, ``clk``, ``axil_clk``, ``cam_sol``, ``cam_sof``,
       ``cam_valid``
     - M6
     - x = 0.035, y = 366.928 to 372.816 (``clk`` at 369.232, ``axil_clk``
       at 369.360)
   * - east
     - ``ref_data[0:35]``, ``ref_ready``, ``ref_sol``, ``ref_sof``,
       ``ref_valid``
     - M6
     - x = 209.161 (``pqi``) or 187.885 (``pqi_rev2``), y = 366.928 to
       372.816
   * - north
     - ``axil_*`` but the clock, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0:15]``, ``scan_out[0:15]``
     - M5
     - y = 738.948, x = 39.948 to 150.828
   * - south
     - ``rec_tdata[0:63]``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
     - M5
     - y = 0.042, x = 149.676 to 161.772

Each reference pin sits at the height of the camera pin of the same name
(``ref_data[i]`` level with ``cam_data[i]``, ``ref_ready`` level with
``clk``), and the table's ``order`` column gives their order from south to
north. The camera front end abuts the west edge and the reference
decompressor the east edge, which is why both streams have the short 330 ps
budget. The top must place the block at an origin on a multiple of
1.728 um in x and 8.64 um in y (the site width and the M5 and M7 pitches,
the row height and the M6 pitch), or the pins leave the routing tracks. The
read-back of ``make views`` places the block at 17.28 um in both and routes
every pin.

Clocks
------

``clk`` runs at 1.08 GHz (0.926 ns). ``axil_clk`` must be the chip's
divide-by-two of ``clk``, rising with every other rising edge of ``clk``.
Every path between the two domains is timed as a synchronous path with no
synchronizer, and the port budgets count from the mean clock arrival at the
block's registers. The chip's clock tree must therefore deliver both pins
with the same edge.

Both clocks of both outlines reach their registers at one mean insertion
delay, which the chip's tree is built to: 460 ps at SS and 275 ps at FF,
each within 15 ps. The reference point is the clock pin driven by a
BUFx2_ASAP7_75t_R, as the constraints and the sign-off time it, and the
figure is the mean arrival at the registers' clock pins. The sign-off judges
it as goals of both outlines (``clock_arrival_CLOCK_func_SS_ns`` and
``_FF_ns``), and all eight passed in release 2.0. Each tree is padded after
its root buffer to reach it, so a chip can take either outline with the
same tree. The spare flip-flops hang on ungated leaves of their clock's
tree and count among the registers below.

.. list-table:: Clock arrival at the block's registers behind the BUFx2 driver (ps), ``make clock-skew`` on the whole runs of release 2.0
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
     - 12,700
     - 442.5
     - 453.2
     - 468.1
     - 25.7
     - 11.2
   * - ``pqi``
     - ``axil_clk``
     - SS
     - 411
     - 462.4
     - 467.6
     - 472.2
     - 9.8
     - 4.9
   * - ``pqi``
     - ``clk``
     - TT
     - 12,700
     - 330.0
     - 340.1
     - 349.2
     - 19.2
     - 8.0
   * - ``pqi``
     - ``axil_clk``
     - TT
     - 411
     - 345.4
     - 350.3
     - 353.5
     - 8.1
     - 4.7
   * - ``pqi``
     - ``clk``
     - FF
     - 12,700
     - 265.0
     - 276.2
     - 283.1
     - 18.1
     - 6.9
   * - ``pqi``
     - ``axil_clk``
     - FF
     - 411
     - 279.0
     - 283.8
     - 287.2
     - 8.1
     - 4.5
   * - ``pqi_rev2``
     - ``clk``
     - SS
     - 12,700
     - 448.4
     - 456.3
     - 470.9
     - 22.5
     - 9.2
   * - ``pqi_rev2``
     - ``axil_clk``
     - SS
     - 411
     - 457.3
     - 462.1
     - 465.9
     - 8.6
     - 4.8
   * - ``pqi_rev2``
     - ``clk``
     - TT
     - 12,700
     - 333.2
     - 342.0
     - 350.6
     - 17.4
     - 8.0
   * - ``pqi_rev2``
     - ``axil_clk``
     - TT
     - 411
     - 342.6
     - 346.0
     - 349.0
     - 6.4
     - 2.1
   * - ``pqi_rev2``
     - ``clk``
     - FF
     - 12,700
     - 267.1
     - 277.1
     - 285.0
     - 17.9
     - 7.8
   * - ``pqi_rev2``
     - ``axil_clk``
     - FF
     - 411
     - 275.8
     - 279.9
     - 284.2
     - 8.5
     - 3.5

Every mean lies within 9 ps of the contract. The furthest is ``axil_clk``
of ``pqi`` at FF, 8.8 ps late, and at SS the means lie 6.8 ps early to
7.6 ps late. The port registers of each clock lie within the spread above
of their mean, against a budget of 46.3 ps (5% of the period). The register
counts include the two reset synchronizer flip-flops of each domain. The
macros' clock pins hang on the ``clk`` tree near the registers' mean. At SS
they lie at 431.8 to 458.0 ps in ``pqi`` and 446.2 to 470.3 ps in
``pqi_rev2``.

The timing models (``make views``) are written with no driver on the clock
pins, so their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
count from the pin itself and leave the BUFx2's delay out. ``make
clock-driver`` measures that delay on the whole run's parasitics, at SS and
FF, as the difference between the mean register arrival with the
constraints' port drivers and with ideal drivers:

.. list-table:: Delay of the BUFx2 in the mean register arrival (ps), ``make clock-driver`` on the whole runs of release 2.0
   :header-rows: 1

   * - outline
     - clock
     - SS
     - FF
   * - ``pqi``
     - ``clk``
     - 21.4
     - 8.8
   * - ``pqi``
     - ``axil_clk``
     - 22.6
     - 9.2
   * - ``pqi_rev2``
     - ``clk``
     - 22.0
     - 9.1
   * - ``pqi_rev2``
     - ``axil_clk``
     - 23.0
     - 9.3

The means are taken midway between the early and the late arrival, as
``make clock-skew`` takes them. On the late arrivals alone the delay is 0.6
to 1.8 ps larger (23.1 ps at SS for ``clk`` of ``pqi``, from 487.7 against
464.6 ps). A chip that drives the pins through its own buffers adds their
delay to the models' arcs. Read at the slew that the BUFx2 gives the pin,
the arcs are the earliest and latest register arrival from the pin. ``make
views-insertion`` compared both outlines' models of release 2.0 as follows:

.. code-block:: text

   clock insertion SS: clock tree paths at the slew of a BUFx2_ASAP7_75t_R, outlines within 15 ps
     outline   clock     slew_ps driver_ps  min_ps  max_ps
     pqi       clk          33.9      35.3   405.0   463.7
     pqi       axil_clk     35.2      35.8   435.8   466.7
     pqi_rev2  clk          34.2      35.4   417.7   461.9
     pqi_rev2  axil_clk     36.0      36.1   431.4   461.3
     clk min: 12.7 ps between outlines
     clk max: 1.7 ps between outlines
     axil_clk min: 4.4 ps between outlines
     axil_clk max: 5.4 ps between outlines
   PASS clock insertion SS
   clock insertion FF: clock tree paths at the slew of a BUFx2_ASAP7_75t_R, outlines within 15 ps
     outline   clock     slew_ps driver_ps  min_ps  max_ps
     pqi       clk          15.2      17.2   251.1   281.3
     pqi       axil_clk     15.8      17.5   266.8   284.4
     pqi_rev2  clk          15.4      17.3   254.4   282.5
     pqi_rev2  axil_clk     16.1      17.6   262.9   280.0
     clk min: 3.3 ps between outlines
     clk max: 1.2 ps between outlines
     axil_clk min: 3.9 ps between outlines
     axil_clk max: 4.4 ps between outlines
   PASS clock insertion FF

The block times every crossing between the clocks with these arrivals, from
one edge at both pins. In release 2.0 the worst ``clk`` to ``axil_clk`` hold
slack at FF is 51.8 ps in ``pqi`` and 69.6 ps in ``pqi_rev2``, and the worst
``axil_clk`` to ``clk`` hold slack 30.5 and 20.5 ps (``make clock-skew``). A
chip that skews the pins against each other moves the crossing paths'
margins and must time them against the models. In scan shift both pins
carry the same 100 MHz scan clock.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in assertion and release by two flip-flops.
Hold ``rst_n`` low for at least 6 ``clk`` cycles and ``axil_rst_n`` for at
least 6 ``axil_clk`` cycles. The specification (Resets) says what each
reset clears and what the other domain sees. The pins have no budget, since
the block bounds each path from a reset pin to its first register by one
``clk`` period with the clock latency left out. ``test_mode`` bypasses both
synchronizers and must be tied low in mission mode.

Port timing
-----------

The budgets are external delays from the mean clock arrival at the block's
registers. The block meets them in both modes at every corner (sign-off's
slack, sdc and clocks checks). The timing models give each input's setup and
each output's clock-to-output at the clock pins. Adding the mean arrival
turns them into the budgets' terms:

.. list-table:: Mission mode at SS, from the SS timing models of release 2.0 (``make views``)
   :header-rows: 1

   * - interface
     - budget
     - ``pqi``, tightest port
     - margin
     - ``pqi_rev2``, tightest port
     - margin
   * - camera stream in
     - 330
     - ``cam_valid``
     - 185.6
     - ``cam_sol``
     - 165.8
   * - reference stream in
     - 330
     - ``ref_data[1]``
     - 176.7
     - ``ref_data[12]``
     - 144.4
   * - ``ref_ready`` out
     - 330
     - ``ref_ready``
     - 178.5
     - ``ref_ready``
     - 108.8
   * - ``rec_tready`` in
     - 460
     - ``rec_tready``
     - 52.4
     - ``rec_tready``
     - 19.9
   * - record stream out
     - 460
     - ``rec_tvalid``
     - 132.5
     - ``rec_tvalid``
     - 101.4
   * - AXI4-Lite in
     - 1,020 (``axil_clk``)
     - ``axil_araddr[5]``
     - 406.0
     - ``axil_wdata[13]``
     - 416.7
   * - AXI4-Lite out
     - 1,020 (``axil_clk``)
     - ``axil_rdata[15]``
     - 520.7
     - ``axil_rresp[1]``
     - 541.6
   * - scan in
     - 330
     - ``scan_in[9]``
     - 185.4
     - ``scan_in[7]``
     - 176.0
   * - scan out
     - 330
     - ``scan_out[8]``
     - 239.4
     - ``scan_out[5]``
     - 244.3

The margin is the period less 30 ps of uncertainty, less the budget, the
BUFx2 driver and the model's setup or clock-to-output (times 1.05), with the
mean arrival taken into account. Against the block's own timing under its
constraints, the margins are off by -3.3 to +40.0 ps in ``pqi`` and -4.5 to
+45.8 ps in ``pqi_rev2``. They are mostly pessimistic, because the driver
here sees the pin's whole capacitance, but up to 4.5 ps optimistic. The
tightest, ``rec_tready``, fans out to the output register of the record
stream, and has 73.1 ps (``pqi``) and 40.2 ps (``pqi_rev2``) under the
block's own constraints. No port path starts or ends at a macro, so none of
these rests on the macros' typical-only views. In shift mode every port fits
its 3 ns budget with over 3.1 ns to spare (3,183.3 ps in ``pqi`` and
3,175.5 ps in ``pqi_rev2``, from ``rst_n`` to ``ref_ready``).

Input hold
----------

The chip may drive every input straight from its own register, with no
BUFx2 in front. The layout of release 2.0 repairs hold for an ideal driver
(specification, section Clock tree and scan), while the sign-off still
times the inputs behind the BUFx2 of the constraints. ``make input-hold``
times every input at FF in mission mode with ideal drivers on the whole
run's parasitics, and fails if any input misses hold.

.. list-table:: Input hold at FF with ideal drivers, ``make input-hold`` on the whole runs of release 2.0
   :header-rows: 1

   * - outline
     - inputs timed
     - below 0
     - worst
     - next four
   * - ``pqi``
     - 147
     - none
     - +19.7 ps (``ref_data[19]``)
     - ``ref_sof`` 20.5, ``ref_data[4]`` 20.6, ``scan_in[4]`` 20.6,
       ``ref_data[28]`` 21.5 ps
   * - ``pqi_rev2``
     - 147
     - none
     - +19.9 ps (``axil_wdata[5]``)
     - ``scan_in[5]`` 20.2, ``axil_wdata[2]`` 21.7, ``scan_in[0]`` 22.1,
       ``axil_wstrb[1]`` 22.1 ps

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

.. list-table:: Flip-flops per chain, floorplan check and ``make scan-shift`` of release 2.0, both outlines
   :header-rows: 1

   * - chains
     - domain
     - flip-flops
   * - ``scan_in[0:6]`` to ``scan_out[0:6]``, ``scan_in[8]`` to
       ``scan_out[8]``
     - ``clk``
     - 847
   * - ``scan_in[9:15]`` to ``scan_out[9:15]``
     - ``clk``
     - 846
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``axil_clk``
     - 409

The chains hold 13,107 flip-flops, 136 of them spares. A spare flip-flop has
its D pin on a tie-low net (specification, section Spare cells), so it
captures 0 until a metal change uses it. The chip's test access and the
pattern set address the chains by index, so this map is part of the pins'
contract and is the same in both outlines. It is fixed in the pin table
(flow/pins.csv, one row per chain after the pins), stitching takes each
domain's indexes from it, and the floorplan check traces every chain of the
placed and the final layout and compares its index, domain and length with
the table.

Shift with ``test_mode`` and ``scan_en`` high and capture with ``scan_en``
low, both at up to 100 MHz on both clock pins. Every scan flip-flop has an
inverted output only, so each stage inverts the shifted bit. A pattern
shifts through all sixteen chains in 975 cycles in the gate-level shift
check (``make scan-shift``) of both outlines. The reset synchronizers are on
no chain. Scan ports have a 3 ns budget in shift.

Power
-----

The block's grid ends on M7: vertical straps 0.544 um wide at a 5.4 um
pitch, alternating VDD and VSS, which are the block's supply pins in the
LEF. M8 and M9 are left to the chip. The chip must cross the block with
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

The pattern treats both rails alike. Their straps lie 4 um apart, so
neither rail is fed further from the south band, where the small macros
sit. The IR-drop analysis feeds the block at the centre of every such
crossing (the power sources of each outline's sign-off configuration,
generated from its final DEF and checked against it by
``make check-power-sources``), so its figures hold for the chip's grid only
if that grid provides these straps. The drop in the chip's grid adds to the
block's, and the block keeps to half of the 3% limit on each rail.

.. list-table:: Static IR drop on the workload run, whole runs of release 2.0
   :header-rows: 1

   * - outline
     - rail
     - drop in the block
     - worst point
     - share of the 3% limit
     - left to the chip grid
   * - ``pqi``
     - VDD
     - 0.78% (5.45 mV)
     - ``macro_clock_trim_buffer_4_10`` at (27.5, 735.8) um
     - 26%
     - 2.22%
   * - ``pqi``
     - VSS
     - 0.74% (5.18 mV)
     - ``macro_clock_trim_buffer_4_10`` at (27.5, 735.5) um
     - 25%
     - 2.26%
   * - ``pqi_rev2``
     - VDD
     - 0.84% (5.86 mV)
     - ``hold15113`` at (40.4, 403.7) um
     - 28%
     - 2.16%
   * - ``pqi_rev2``
     - VSS
     - 0.58% (4.03 mV)
     - ``clkbuf_9_8_0_clk`` at (97.7, 314.3) um
     - 19%
     - 2.42%

Power is 61.6 mW (``pqi``) and 61.7 mW (``pqi_rev2``) on the workload run at
TT, of which the clock network takes 9.0 mW in each. The spare flip-flops'
clock pins are inside both figures. The sign-off counts 27.2 mW in the
macros: the specification's 1.5 mW for each line-buffer macro and 0.5 mW
for each other one (26.5 mW), plus the switching power of the nets that the
macros drive (0.68 mW in each outline). It reads the macros' timing from the kit's Liberty
but their power from the specification alone, since the kit's files carry
internal power and leakage of their own (about 3.0 mW a macro) which would
count it twice. The macros' figures have no activity behind them, so the
power and the drop are estimates.

Views
-----

``make views`` writes the hand-off views of the final layout into
build/OUTLINE/views/ and reads each one back as the chip would. A view that
cannot be written or read back fails the target. None is committed. The
files below are those of ``pqi``. Those of ``pqi_rev2`` carry its name in
place of ``pqi`` (``pqi_rev2.lef``, ``pqi_rev2_func_SS.lib`` and so on),
while the cell inside stays ``pqi``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pqi.gds``
     - the final GDS
   * - ``pqi.lef``
     - outline, the 290 signal pins on their layer and place, VDD and VSS as
       their M7 straps (38 each in ``pqi``, 34 each in ``pqi_rev2``),
       obstructions over the whole outline on M1 to M7, nothing on M8 or M9
   * - ``pqi_MODE_CORNER.lib``
     - timing model of cell ``pqi`` in ps and fF, for ``func`` and ``shift``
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
cell derate to the ``pqi`` instance (the block uses 0.95 and 1.05).
Without it the models' clock-to-output reads shorter than the block's own
timing at SS.

What is read back in release 2.0, for both outlines:

.. list-table:: Read-back of ``make views`` on the release 2.0 build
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
     - 290 signal pins, 292 pins and the size equal
     - the same
   * - LEF in an empty top
     - the 290 nets routed, the M8 grid joined to both supplies
     - no net without a wire, 2,584 vias a rail
     - no net without a wire, 2,312 vias a rail
   * - netlists
     - linked, instance count against the DEF
     - both agree with the DEF's 378,818 components (71,658 without taps,
       fill and decaps)
     - 325,846 (71,548)
   * - SDC
     - with the netlist and SPEF, nothing read from outside
     - stand alone
     - stand alone
   * - models
     - every port's slack in a top with the LEF, against the block's own, in
       both modes at every corner (limit 2 ps)
     - within 1.16 ps
     - within 1.03 ps

The SPEF is not compared with the sign-off extraction, and the views' GDS
is not checked for DRC or LVS again. ``make views-selftest`` showed each
read-back check failing on a bad view in both outlines. Once both outlines'
views are written, ``make views-insertion`` compares their clock insertion
(section Clocks).

Outlines compared
-----------------

.. list-table:: Release 2.0, whole runs, own checks and views of 5cc7d07
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
   * - die area
     - 154,594 um2
     - 138,871 um2
   * - starting and placed utilization
     - 42.98%, 45.1%
     - 47.99%, 50.2%
   * - placed cells, cell area
     - 71,637, 10,704 um2
     - 71,527, 10,672 um2
   * - setup slack, SS
     - +52.6 ps
     - +43.1 ps
   * - hold slack, FF
     - +11.1 ps
     - +12.2 ps
   * - worst max slew, SS
     - 229.1 ps of 320
     - 223.5 ps of 320
   * - clock-path slew, own check, SS
     - 47.7 ps of 60
     - 48.4 ps of 60
   * - mean insertion at SS, ``clk`` and ``axil_clk``
     - 453.2 ps, 467.6 ps
     - 456.3 ps, 462.1 ps
   * - tightest port margin, SS model
     - 52.4 ps (``rec_tready``)
     - 19.9 ps (``rec_tready``)
   * - input hold with ideal drivers, FF
     - +19.7 ps (``ref_data[19]``)
     - +19.9 ps (``axil_wdata[5]``)
   * - IR drop, VDD and VSS
     - 0.78%, 0.74%
     - 0.84%, 0.58%
   * - power, workload at TT
     - 61.6 mW
     - 61.7 mW
   * - wire length
     - 546,381 um
     - 539,477 um
   * - ``axil_clk`` scan chain
     - 7
     - 7

The narrower outline packs the same logic into 10% less core. In release
2.0 it has 110 fewer placed cells than the base, 1.3% less wire and 9.5 ps
less setup margin. Its worst VDD drop is 0.06 points higher, 40 um from the
west edge at mid-height. The base's worst points on both rails lie at the
north end of channel A, between the two west line-buffer columns.
