Integration notes
=================

The chip places twelve copies of the print-defect scoring unit side by side,
one per 4,096-column camera segment. Each copy is a flat hard block with 21
SRAM macros inside, in one of two outlines: ``pqi``, and ``pqi_rev2``, whose
east edge is moved west to 48% starting utilization. This note is the
hand-off for both. It lists what the chip gets, what it must provide, and
the figures behind both. Unless a figure names another run, it comes from
release 1.0, commit 5a732c9: the whole sign-off run, the own checks and
``make views`` of each outline from a clean checkout (run records "Release
1.0, pqi" and "Release 1.0, pqi_rev2"), at SS (0.63 V, 100 C) for setup and FF for hold.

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
   * - placed cells (logic, buffers, clock tree)
     - 69,272
     - 73,062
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
with the same edge, and must take the insertion delay below into account
when it balances the block against its own registers.

.. list-table:: Clock insertion delay at the block's registers, from an ideal pin (ps), ``make clock-skew``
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
     - 356.3
     - 367.1
     - 380.5
     - 24.3
     - 13.5
   * - ``pqi``
     - ``axil_clk``
     - SS
     - 391
     - 389.0
     - 392.3
     - 395.8
     - 6.7
     - 3.4
   * - ``pqi``
     - ``clk``
     - FF
     - 12,542
     - 213.4
     - 222.7
     - 230.0
     - 16.6
     - 7.3
   * - ``pqi``
     - ``axil_clk``
     - FF
     - 391
     - 224.2
     - 229.7
     - 233.5
     - 9.3
     - 3.8
   * - ``pqi_rev2``
     - ``clk``
     - SS
     - 12,542
     - 428.7
     - 443.8
     - 456.0
     - 27.3
     - 12.5
   * - ``pqi_rev2``
     - ``axil_clk``
     - SS
     - 391
     - 334.8
     - 339.4
     - 343.8
     - 9.0
     - 4.4
   * - ``pqi_rev2``
     - ``clk``
     - FF
     - 12,542
     - 256.6
     - 268.1
     - 279.6
     - 23.1
     - 11.5
   * - ``pqi_rev2``
     - ``axil_clk``
     - FF
     - 391
     - 199.2
     - 204.2
     - 210.4
     - 11.2
     - 6.2

The port registers of each clock lie within the spread above of their
mean, against a budget of 46.3 ps. In ``pqi`` the mean arrivals of the two
pins differ by 25.2 ps at SS (``axil_clk`` later) and 7.0 ps at FF; in
``pqi_rev2`` by 104.4 ps at SS (``clk`` later) and 63.9 ps
at FF. The block times every crossing with these arrivals, from one edge at
both pins, so the chip must deliver ``clk`` and ``axil_clk`` to the pins
with the same edge; a chip that skews them against each other moves the
crossing paths' margins and must time them against the models. In scan
shift both pins carry the same 100 MHz scan clock.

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

.. list-table:: Mission mode at SS, from the SS timing models (ps)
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
     - 184.1
     - ``cam_valid``
     - 235.9
   * - reference stream in
     - 330
     - ``ref_data[0]``
     - 213.6
     - ``ref_data[22]``
     - 251.2
   * - ``ref_ready`` out
     - 330
     - ``ref_ready``
     - 184.3
     - ``ref_ready``
     - 178.1
   * - ``rec_tready`` in
     - 460
     - ``rec_tready``
     - 22.7
     - ``rec_tready``
     - 42.6
   * - record stream out
     - 460
     - ``rec_tvalid``
     - 151.4
     - ``rec_tdata[62]``
     - 158.7
   * - AXI4-Lite in
     - 1,020 (``axil_clk``)
     - ``axil_awaddr[7]``
     - 457.9
     - ``axil_wstrb[1]``
     - 470.5
   * - AXI4-Lite out
     - 1,020 (``axil_clk``)
     - ``axil_rdata[5]``
     - 478.5
     - ``axil_rdata[9]``
     - 498.4
   * - scan in
     - 330
     - ``scan_in[11]``
     - 258.8
     - ``scan_in[14]``
     - 222.2
   * - scan out
     - 330
     - ``scan_out[5]``
     - 315.6
     - ``scan_out[7]``
     - 192.4

The margin is the period less 30 ps of uncertainty, less the budget, the
BUFx2 driver and the model's setup or clock-to-output (times 1.05), with the
mean arrival taken into account. Against the block's own timing under its
constraints the margins are off by -8.2 to +43.8 ps in ``pqi`` and -1.9 to
+30.1 ps in ``pqi_rev2``: mostly pessimistic, because the driver here sees
the pin's whole capacitance, but up to 8.2 ps optimistic on a scan output.
The tightest, ``rec_tready``, fans out to the output register of the
record stream, and has 43.9 ps (``pqi``) and 63.9 ps (``pqi_rev2``) under
the block's own constraints. No port path starts or ends at a macro, so
none of these rests on the macros' typical-only views. In shift mode every
port fits its 3 ns budget with over 3.2 ns to spare.

The 0 ps minimum input delay holds only with the BUFx2 driver that the
constraints assume. With ideal drivers (``make input-hold``, at FF), inputs
miss hold by up to 6.0 ps in ``pqi`` (six pins: ``ref_data[8]``,
``ref_data[34]``, ``scan_in[10]``, ``cam_sol``, ``ref_data[2]``,
``ref_data[15]``) and 4.3 ps in ``pqi_rev2`` (five pins, worst
``cam_sof``). The chip must drive every input through at least a BUFx2 or
the equivalent delay.

Test
----

``test_mode`` high bypasses the reset synchronizers and opens every clock
gate. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each in one
clock domain:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops per chain
   * - ``scan_in[7]`` to ``scan_out[7]`` in ``pqi``, ``scan_in[8]`` to
       ``scan_out[8]`` in ``pqi_rev2``
     - ``axil_clk``
     - 389
   * - the other fifteen
     - ``clk``
     - 836

The chains are stitched by location in each outline, so the ``axil_clk``
chain has a different index in the two (floorplan check of runs 010 and
011). Both clock pins carry the same scan clock in shift, so this changes
the pattern files, which are made for each outline's netlist anyway, and
not the tester's timing.

Shift with ``test_mode`` and ``scan_en`` high and capture with ``scan_en``
low, both at up to 100 MHz on both clock pins. Every scan flip-flop has an
inverted output only, so each stage inverts the shifted bit. A pattern
shifts through all sixteen chains in 964 cycles in the gate-level shift
check (``make scan-shift``). The reset synchronizers are on no chain. Scan
ports have a 3 ns budget in shift.

Power
-----

The block's grid ends on M7: vertical straps 0.544 um wide at a 5.4 um
pitch, alternating VDD and VSS, which are the block's supply pins in the
LEF. M8 and M9 are left to the chip, whose horizontal M8 straps must cross
the M7 straps over the block's full height. The IR-drop analysis assumes the
chip feeds the M7 straps where its M8 straps cross them, VDD every 40 um of
height from y = 20 um and VSS every 40 um from y = 40 um (the power sources
of each outline's sign-off configuration, generated from its final DEF).

.. list-table:: Static IR drop on the workload run
   :header-rows: 1

   * - outline
     - rail
     - drop in the block
     - share of the 3% limit
     - left to the chip grid
   * - ``pqi``
     - VDD
     - 0.96%
     - 32%
     - 2.04%
   * - ``pqi``
     - VSS
     - 2.15%
     - 72%
     - 0.85%
   * - ``pqi_rev2``
     - VDD
     - 1.01%
     - 34%
     - 1.99%
   * - ``pqi_rev2``
     - VSS
     - 2.51%
     - 84%
     - 0.49%

The worst VSS drop lies at a macro in the band along the south edge in
both outlines. Power is 124.7 mW (``pqi``) and 125.5 mW
(``pqi_rev2``) on the workload run at TT, of which 91.1 mW are the macros.
It counts each line-buffer macro at 1.5 mW and each other macro at 0.5 mW,
the specification's figures, because the macros' Liberty carries no power,
so the power and the drop are estimates.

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
Without it, ``ref_ready`` reads 636 ps at SS where the block has 668 ps.

What is read back: the GDS (top cell and outline, in KLayout); the LEF,
compared with the DEF pin by pin and then placed in an empty top whose M8
grid reaches both supply straps and whose 290 nets route with no
violation; both netlists, linked with the DEF's instance count; each SDC
with the netlist and SPEF; each model, in a top with the LEF, giving every
port's slack within 2 ps of the block's own at the same corner and mode.
The SPEF is not compared with the sign-off extraction, and the views' GDS
is not checked for DRC or LVS again. ``make views-selftest`` shows each
read-back check failing on a bad view.

Outlines compared
-----------------

.. list-table:: Release 1.0, runs 010 and 011
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
   * - die area
     - 154,594 um2
     - 138,871 um2
   * - starting and placed utilization
     - 43.0%, 44.9%
     - 48.0%, 50.3%
   * - placed cells, cell area
     - 69,272, 10,420 um2
     - 73,062, 10,753 um2
   * - setup slack, SS
     - +46.9 ps
     - +33.3 ps
   * - hold slack, FF
     - +13.6 ps
     - +10.8 ps (into a macro, an estimate)
   * - worst max slew, SS
     - 257.8 ps of 320
     - 256.0 ps of 320
   * - clock-path slew, own check, SS
     - 44.5 ps of 60
     - 45.8 ps of 60
   * - ``clk`` mean insertion, SS
     - 367.1 ps
     - 443.8 ps
   * - tightest port margin, SS model
     - 22.7 ps (``rec_tready``)
     - 42.6 ps (``rec_tready``)
   * - input hold with ideal drivers, FF
     - -6.0 ps (``ref_data[8]``)
     - -4.3 ps (``cam_sof``)
   * - IR drop, VDD and VSS
     - 0.96%, 2.15%
     - 1.01%, 2.51%
   * - power, workload at TT
     - 124.7 mW
     - 125.5 mW
   * - wire length
     - 536,089 um
     - 546,700 um
   * - ``axil_clk`` scan chain
     - 7
     - 8

The narrower outline packs the same logic into 10% less core: it has 5%
more cells, mostly repair buffers, 2% more wire, a 13.6 ps smaller setup
margin, a ``clk`` tree 77 ps deeper at SS, and 0.36 points more VSS drop,
whose worst point moves from a blob-table macro to the record FIFO's macro
by the south-east corner.
