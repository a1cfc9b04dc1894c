Integration notes
=================

The chip places twelve copies of the print-defect scoring unit side by side,
one per 4,096-column camera segment. Each copy is a flat hard block with 21
SRAM macros inside, in one of two outlines: ``pqi``, and ``pqi_rev2``, whose
east edge is moved west to 48% starting utilization. This note is the
hand-off for both. It lists what the chip gets, what it must provide, and
the figures behind both.

Release 2.0 lays both outlines out afresh on the chip's new base layers. It
is in progress, and none of its layouts has been measured. Until it is, the
figures in this note are those of the signed-off release 1.2 (commit
5a7c51d), and where release 1.2's runs did not measure a figure again, of
release 1.1 (commit dfc1fad), whose routed layouts release 1.2 changed. The
tables and figures name their release and run. Setup figures are at SS
(0.63 V, 100 C) and hold figures at FF.

Changes for the chip
--------------------

From release 1.2 to release 2.0 nothing changes in function. The ports, the
register map with MIN_AREA at 0x01C, the ID 0x5051_4902, the pins, the
outlines and the clock insertion contract stay as they are. The ID's low
byte, the revision, now comes from one tie cell per bit, so that a change
made in metal after release 2.0 can give the changed block its own revision
(specification, section Revision). Software tells a changed block by its
revision.

The layout of release 2.0 is new, so its scan chains are stitched afresh.
Their lengths and the shift cycles of a pattern will be given in section
Test once they are measured, and the patterns must then be generated for
them.

Figures of release 1.2
----------------------

Release 1.2 added MIN_AREA in all layers of release 1.1's routed layouts
and left every release 1.1 cell in its place, so the outline, the pins, the
macros and the power grid are those of release 1.1 (sign-off's frozen check
against release 1.1's DEF, run records "Release 1.2, pqi" and "Release 1.2,
pqi_rev2"). The figures below come from ``make signoff``, the views and
``make input-hold`` of each outline in a clean checkout of 5a7c51d, where
the whole runs of release 1.2's and release 1.1's levels and the release
runs of release 1.2's levels ended in SIGNOFF PASS (same records). Release 1.1's figures stand beside them, because the other
tables of this note are release 1.1's.

.. list-table:: Release 1.2 against release 1.1, whole sign-off runs, views and ``make input-hold``
   :header-rows: 1

   * - figure
     - ``pqi``, 1.1
     - ``pqi``, 1.2
     - ``pqi_rev2``, 1.1
     - ``pqi_rev2``, 1.2
   * - setup slack, SS
     - +37.0 ps
     - +22.8 ps
     - +59.8 ps
     - +59.8 ps
   * - hold slack, FF
     - +13.6 ps
     - +13.4 ps
     - +13.0 ps
     - +13.0 ps
   * - mean insertion, ``clk``, SS and FF
     - 461.5, 280.5 ps
     - 462.4, 281.0 ps
     - 456.6, 274.8 ps
     - 457.1, 275.1 ps
   * - mean insertion, ``axil_clk``, SS and FF
     - 460.7, 269.9 ps
     - 461.6, 270.5 ps
     - 468.7, 284.9 ps
     - 470.1, 285.8 ps
   * - tightest port margin, SS model
     - 19.6 ps (``rec_tready``)
     - 19.9 ps (``rec_tready``)
     - 54.3 ps (``rec_tready``)
     - 31.9 ps (``rec_tvalid``)
   * - input hold with ideal drivers, FF
     - -2.8 ps (``ref_data[29]``)
     - -2.2 ps (``ref_data[29]``)
     - -3.1 ps (``cam_sof``)
     - -3.6 ps (``cam_sof``)
   * - IR drop, VDD and VSS
     - 0.92%, 0.61%
     - 0.92%, 0.61%
     - 1.06%, 0.55%
     - 1.06%, 0.55%
   * - power, workload at TT
     - 61.0 mW
     - 61.1 mW
     - 61.2 mW
     - 61.3 mW
   * - flip-flops on the scan chains
     - 12,929
     - 12,971
     - 12,929
     - 12,971

The clock insertion contract (460 ps at SS and 275 ps at FF within 15 ps,
both clocks and outlines) holds in release 1.2. The timing models of both
of its outlines agree in clock insertion within 7.0 ps at SS and 13.7 ps at
FF, and the LEF abstract of each has the pins and the size of release
1.1's (records "Release 1.2, pqi" and "Release 1.2, pqi_rev2").

Outlines
--------

.. list-table::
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
     - 42.99%
     - 48.00%
   * - SRAM macros
     - 21, at the same places in both
     - 21
   * - placed cells (logic, buffers, clock tree), release 1.2
     - 70,802
     - 71,374
   * - cell name in the views
     - ``pqi``
     - ``pqi``

The second outline is the first with its east edge 21.276 um (394 sites)
further west along the full height. Nothing else moves: the macros, the
west, north and south pins and the power grid west of the strip are
identical, and the reference pins keep their heights on the new edge. The
cells are placed and routed afresh in each outline, so timing figures
differ between them. Both views name their cell ``pqi``: a chip takes one
outline or the other, not both under one name.

Pins
----

The pin positions are the chip's contract. They are frozen in
flow/pins.csv, a table generated from the placement of the base outline that
passed sign-off, and both outlines place every pin from it, so a rebuild
cannot move a pin. The floorplan check compares the placed pins with the
table. Positions below are pin centres in um from the die's lower left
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
1.728 um in x and 8.64 um in y (the site width and the M5 and M7 pitches;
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
``_FF_ns``). Each tree is padded after its root buffer to reach it (record
"One clock insertion for both outlines"), so a chip can take either outline
with the same tree.

.. list-table:: Clock arrival at the block's registers behind the BUFx2 driver (ps), ``make clock-skew`` on the whole runs of release 1.1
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
     - 12,542
     - 451.4
     - 461.5
     - 472.9
     - 21.5
     - 11.5
   * - ``pqi``
     - ``axil_clk``
     - SS
     - 391
     - 456.3
     - 460.7
     - 463.4
     - 7.1
     - 2.7
   * - ``pqi``
     - ``clk``
     - FF
     - 12,542
     - 271.1
     - 280.5
     - 286.4
     - 15.3
     - 5.9
   * - ``pqi``
     - ``axil_clk``
     - FF
     - 391
     - 263.3
     - 269.9
     - 273.0
     - 9.7
     - 3.1
   * - ``pqi_rev2``
     - ``clk``
     - SS
     - 12,542
     - 441.6
     - 456.6
     - 472.9
     - 31.2
     - 15.8
   * - ``pqi_rev2``
     - ``axil_clk``
     - SS
     - 391
     - 461.3
     - 468.7
     - 473.5
     - 12.2
     - 5.1
   * - ``pqi_rev2``
     - ``clk``
     - FF
     - 12,542
     - 264.5
     - 274.8
     - 285.1
     - 20.6
     - 9.8
   * - ``pqi_rev2``
     - ``axil_clk``
     - FF
     - 391
     - 278.5
     - 284.9
     - 288.1
     - 9.6
     - 3.0

In release 1.1 at TT the means are 346.0 and 338.7 ps in ``pqi`` and 340.4
and 351.5 ps in ``pqi_rev2`` (``clk`` and ``axil_clk``). The port registers of each clock lie
within the spread above of their mean, against a budget of 46.3 ps. The
macros' clock pins hang on the ``clk`` tree near the registers' mean: at SS
they lie at 447.8 to 472.5 ps in ``pqi`` and 446.2 to 478.5 ps in
``pqi_rev2``.

The timing models (``make views``) are written with no driver on the clock
pins, so their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
count from the pin itself and leave the BUFx2's delay out. ``make
clock-driver`` measures that delay on the whole run's parasitics, at SS and
FF, as the difference between the mean register arrival with the
constraints' port drivers and with ideal drivers. On the layouts of
release 1.1 it is 21.9 ps at SS and 9.0 ps at FF for ``clk`` of ``pqi``
(means midway between the early and the late arrival, as ``make
clock-skew`` takes them; the late arrivals alone, 495.1 against 471.6 ps
and 299.7 against 290.0 ps, differ by 23.5 and 9.7 ps), and between 21.7
and 23.8 ps at SS and 8.9 and 9.7 ps at FF for both clocks of both
outlines. A chip that drives the pins through its own buffers adds their
delay to the models' arcs. Read at the slew that the BUFx2 gives the pin,
the arcs are the earliest and latest register arrival from the pin. On
release 1.1's models, ``make views-insertion`` compared both outlines as
follows (release 1.2's agree within 7.0 ps at SS and 13.7 ps at FF):

.. code-block:: text

   clock insertion SS: clock tree paths at the slew of a BUFx2_ASAP7_75t_R, outlines within 15 ps
     outline   clock     slew_ps driver_ps  min_ps  max_ps
     pqi       clk          33.8      35.3   422.7   469.8
     pqi       axil_clk     35.1      35.8   433.3   458.1
     pqi_rev2  clk          34.3      35.4   416.5   472.5
     pqi_rev2  axil_clk     34.0      35.3   434.3   466.3
     clk min: 6.2 ps between outlines
     clk max: 2.7 ps between outlines
     axil_clk min: 1.0 ps between outlines
     axil_clk max: 8.2 ps between outlines
   PASS clock insertion SS
   clock insertion FF: clock tree paths at the slew of a BUFx2_ASAP7_75t_R, outlines within 15 ps
     outline   clock     slew_ps driver_ps  min_ps  max_ps
     pqi       clk          15.2      17.2   258.1   284.9
     pqi       axil_clk     15.7      17.5   253.0   269.7
     pqi_rev2  clk          15.4      17.3   252.4   293.7
     pqi_rev2  axil_clk     15.3      17.3   265.6   284.1
     clk min: 5.7 ps between outlines
     clk max: 8.9 ps between outlines
     axil_clk min: 12.7 ps between outlines
     axil_clk max: 14.3 ps between outlines
   PASS clock insertion FF

The block times every crossing between the clocks with these arrivals, from
one edge at both pins. In release 1.1 the worst ``clk`` to ``axil_clk``
hold slack at FF is 52.8 ps in ``pqi``, and 41.6 ps in ``pqi_rev2``, where
``clk`` arrives 10.1 ps before ``axil_clk`` (record "One clock insertion
for both outlines"). A chip that skews the pins against each other
moves the crossing paths' margins and must time them against the models.
In scan shift both pins carry the same 100 MHz scan clock.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in assertion and release by two flip-flops.
Hold ``rst_n`` low for at least 6 ``clk`` cycles and ``axil_rst_n`` for at
least 6 ``axil_clk`` cycles. The specification (Resets) says what each
reset clears and what the other domain sees. The pins have no budget: the
block bounds each path from a reset pin to its first register by one
``clk`` period with the clock latency left out. ``test_mode`` bypasses both
synchronizers and must be tied low in mission mode.

Port timing
-----------

The budgets are external delays from the mean clock arrival at the block's
registers. The block meets them in both modes at every corner (sign-off's
slack, sdc and clocks checks). The timing models give each input's setup and
each output's clock-to-output at the clock pins. Adding the mean arrival
turns them into the budgets' terms:

.. list-table:: Mission mode at SS, from release 1.1's SS timing models (ps)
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
     - 130.6
     - ``cam_data[20]``
     - 231.3
   * - reference stream in
     - 330
     - ``ref_data[19]``
     - 209.6
     - ``ref_data[14]``
     - 201.6
   * - ``ref_ready`` out
     - 330
     - ``ref_ready``
     - 183.9
     - ``ref_ready``
     - 221.6
   * - ``rec_tready`` in
     - 460
     - ``rec_tready``
     - 19.6
     - ``rec_tready``
     - 54.3
   * - record stream out
     - 460
     - ``rec_tvalid``
     - 129.9
     - ``rec_tvalid``
     - 77.9
   * - AXI4-Lite in
     - 1,020 (``axil_clk``)
     - ``axil_awaddr[7]``
     - 464.4
     - ``axil_wdata[21]``
     - 424.5
   * - AXI4-Lite out
     - 1,020 (``axil_clk``)
     - ``axil_rdata[5]``
     - 482.8
     - ``axil_rdata[25]``
     - 462.4
   * - scan in
     - 330
     - ``scan_in[10]``
     - 234.2
     - ``scan_in[11]``
     - 233.4
   * - scan out
     - 330
     - ``scan_out[8]``
     - 265.5
     - ``scan_out[8]``
     - 214.5

The margin is the period less 30 ps of uncertainty, less the budget, the
BUFx2 driver and the model's setup or clock-to-output (times 1.05), with the
mean arrival taken into account. In release 1.1, against the block's own
timing under its constraints, the margins are off by -5.6 to +50.7 ps in ``pqi`` and -2.9 to
+36.7 ps in ``pqi_rev2``: mostly pessimistic, because the driver here sees
the pin's whole capacitance, but up to 5.6 ps optimistic. The tightest,
``rec_tready``, fans out to the output register of the record stream, and
has 40.2 ps (``pqi``) and 74.9 ps (``pqi_rev2``) under the block's own
constraints. No port path starts or ends at a macro, so none of these rests
on the macros' typical-only views. In shift mode every port fits its 3 ns
budget with over 3.2 ns to spare.

The 0 ps minimum input delay holds only with the BUFx2 driver that the
constraints assume. With ideal drivers (``make input-hold``, at FF), two
inputs of each outline of release 1.2 miss hold, by up to 2.2 ps in
``pqi`` (``ref_data[29]``) and 3.6 ps in ``pqi_rev2`` (``cam_sof``). In
release 1.1 they missed by up to 2.8 ps in ``pqi`` (``ref_data[29]``
alone) and 3.1 ps in ``pqi_rev2`` (``cam_sof``, ``axil_araddr[7]`` by
1.3 ps and ``axil_araddr[2]`` by 0.7 ps). The chip must drive every input
through at least a BUFx2 or the equivalent delay. Release 2.0 is to repair
input hold for an ideal driver, and the requirement stands until its runs
show that.

Test
----

``test_mode`` high bypasses the reset synchronizers and opens every clock
gate. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each in one
clock domain:

.. list-table:: Flip-flops per chain
   :header-rows: 1

   * - chains
     - domain
     - release 1.1
     - release 1.2
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``axil_clk``
     - 389
     - 397
   * - ``scan_in[0:3]`` to ``scan_out[0:3]``
     - ``clk``
     - 836
     - 839
   * - ``scan_in[4:6]`` to ``scan_out[4:6]``, ``scan_in[8:15]`` to
       ``scan_out[8:15]``
     - ``clk``
     - 836
     - 838

The chip's test access and the pattern set address the chains by index, so
this map is part of the pins' contract and is the same in both outlines. It
is fixed in the pin table (flow/pins.csv, one row per chain after the
pins), stitching takes each domain's indexes from it, and the floorplan
check traces every chain of the placed layout and compares its index,
domain and length with the table (records "The scan chain map" and both
"Release 1.1" records). The 42 flip-flops that MIN_AREA added in release
1.2 went to their chains by one table for both outlines, so the two
outlines of release 1.2 have the same chain lengths too (records "Release
1.2, pqi" and "Release 1.2, pqi_rev2"). Release 2.0 stitches its chains
afresh, and its lengths will replace the table above once measured.

Shift with ``test_mode`` and ``scan_en`` high and capture with ``scan_en``
low, both at up to 100 MHz on both clock pins. Every scan flip-flop has an
inverted output only, so each stage inverts the shifted bit. A pattern
shifts through all sixteen chains in 967 cycles in the gate-level shift
check of release 1.2 (``make scan-shift``), and in 964 cycles in release
1.1, whose longest chain is 3 flip-flops shorter. The reset synchronizers
are on no chain. Scan ports have a 3 ns budget in shift.

The layouts for the new base layers are not released yet. They carry 136
spare flip-flops (specification, section Spare cells), which are stitched
like all others, so the chains get longer again with the same indexes and
domains: chains 0 to 6 and 8 hold 847 ``clk`` flip-flops, chains 9 to 15
hold 846, and chain 7 holds 409 ``axil_clk`` flip-flops. A pattern then
shifts in 975 cycles (run record "Spare cells in the base layers").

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

The pattern treats both rails alike: their straps lie 4 um apart, so
neither rail is fed further from the south band, where the small macros
sit. The IR-drop analysis feeds the block at the centre of every such
crossing (the power sources of each outline's sign-off configuration,
generated from its final DEF and checked against it by
``make check-power-sources``), so its figures hold for the chip's grid only
if that grid provides these straps. The drop in the chip's grid adds to the
block's, and the block keeps to half of the 3% limit on each rail.

Release 1.2's layouts gave the same drop as release 1.1's on every rail
(records "Release 1.2, pqi" and "Release 1.2, pqi_rev2"). The worst points
below are release 1.1's.

.. list-table:: Static IR drop on the workload run, release 1.1
   :header-rows: 1

   * - outline
     - rail
     - drop in the block
     - worst point
     - share of the 3% limit
     - left to the chip grid
   * - ``pqi``
     - VDD
     - 0.92% (6.47 mV)
     - ``clkbuf_leaf_309_clk`` at (40.3, 405.8) um
     - 31%
     - 2.08%
   * - ``pqi``
     - VSS
     - 0.61% (4.27 mV)
     - ``macro_clock_trim_buffer_5_1`` at (27.5, 567.5) um
     - 20%
     - 2.39%
   * - ``pqi_rev2``
     - VDD
     - 1.06% (7.44 mV)
     - ``u_linebuf._4396_`` at (40.4, 402.0) um
     - 35%
     - 1.94%
   * - ``pqi_rev2``
     - VSS
     - 0.55% (3.86 mV)
     - ``macro_clock_buffer_6_0`` at (31.9, 405.0) um
     - 18%
     - 2.45%

Power is 61.1 mW (``pqi``) and 61.3 mW (``pqi_rev2``) on the workload run at
TT in release 1.2, and was 61.0 and 61.2 mW in release 1.1. Of release
1.1's, 27.2 mW are counted in the macros: the specification's 1.5 mW for
each line-buffer macro and 0.5 mW for each other one (26.5 mW), plus the
switching power of the nets that the macros drive (0.68 mW in ``pqi``). The
sign-off reads the macros' timing from the kit's Liberty but their power from the
specification alone, since the kit's files carry internal power and leakage
of their own (about 3.0 mW a macro) which would count it twice (record
"Macro power from the specification"). The macros' figures have no activity
behind them, so the power and the drop are estimates.

Views
-----

``make views`` writes the hand-off views of the final layout into
build/OUTLINE/views/ and reads each one back as the chip would. A view that
cannot be written or read back fails the target. None is committed. The
files below are those of ``pqi``; those of ``pqi_rev2`` carry its name in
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
       their M7 straps, obstructions over the whole outline on M1 to M7,
       nothing on M8 or M9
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
On release 1.0's views, ``ref_ready`` read 636 ps at SS without it, where
the block itself had 668 ps.

What is read back: the GDS (top cell and outline, in KLayout); the LEF,
compared with the DEF pin by pin and then placed in an empty top whose M8
grid reaches both supply straps and whose 290 nets route with no
violation; both netlists, linked with the DEF's instance count; each SDC
with the netlist and SPEF; each model, in a top with the LEF, giving every
port's slack within 2 ps of the block's own at the same corner and mode.
The SPEF is not compared with the sign-off extraction, and the views' GDS
is not checked for DRC or LVS again. ``make views-selftest`` shows each
read-back check failing on a bad view. Once both outlines' views are
written, ``make views-insertion`` compares their clock insertion (section
Clocks).

Outlines compared
-----------------

.. list-table:: Release 1.1, records "Release 1.1, pqi" and "Release 1.1, pqi_rev2"
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
   * - die area
     - 154,594 um2
     - 138,871 um2
   * - starting and placed utilization
     - 43.0%, 44.9%
     - 48.0%, 50.1%
   * - placed cells, cell area
     - 70,303, 10,501 um2
     - 70,928, 10,577 um2
   * - setup slack, SS
     - +37.0 ps
     - +59.8 ps
   * - hold slack, FF
     - +13.6 ps
     - +13.0 ps
   * - worst max slew, SS
     - 271.8 ps of 320
     - 275.1 ps of 320
   * - clock-path slew, own check, SS
     - 44.5 ps of 60
     - 44.3 ps of 60
   * - mean insertion at SS, ``clk`` and ``axil_clk``
     - 461.5 ps, 460.7 ps
     - 456.6 ps, 468.7 ps
   * - tightest port margin, SS model
     - 19.6 ps (``rec_tready``)
     - 54.3 ps (``rec_tready``)
   * - input hold with ideal drivers, FF
     - -2.8 ps (``ref_data[29]``)
     - -3.1 ps (``cam_sof``)
   * - IR drop, VDD and VSS
     - 0.92%, 0.61%
     - 1.06%, 0.55%
   * - power, workload at TT
     - 61.0 mW
     - 61.2 mW
   * - wire length
     - 536,580 um
     - 539,538 um
   * - ``axil_clk`` scan chain
     - 7
     - 7

The narrower outline packs the same logic into 10% less core. In release
1.1 it has 0.9% more cells than the base, 0.6% more wire and 22.8 ps more
setup margin, and its clock trees reach the
registers within 8 ps of the base's. Its worst VDD drop is 0.14 points
higher, at the same spot as the base's, 40 um from the west edge at
mid-height.
