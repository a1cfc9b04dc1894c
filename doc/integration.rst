Integration notes
=================

The chip places twelve copies of the print-defect scoring unit side by side,
one per 4,096-column camera segment. Each copy is a flat hard block with 21
SRAM macros inside, in one of two outlines: ``pqi``, and ``pqi_rev2``, whose
east edge is moved west to 48% starting utilization. This note is the
hand-off for both. It lists what the chip gets, what it must provide, and
the figures behind both. Unless a figure names another run, it comes from
the whole sign-off run and the own checks of release 1.0 (runs/010 for
``pqi``, runs/011 for ``pqi_rev2``), at SS (0.63 V, 100 C) for setup and FF
for hold.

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
   * - cells, SRAM macros
     - 21 macros in both, at the same places
     -

The second outline is the first with its east edge 21.276 um (394 sites)
further west along the full height. Nothing else moves: the macros, the
west, north and south pins and the power grid west of the strip are
identical, and the reference pins keep their heights on the new edge. The
cells are placed and routed afresh in each outline, so timing figures
differ a little between them.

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
1.728 um in x and 8.64 um in y, or the pins leave the routing tracks. At a
21.6 um origin the router found no access point on 81 M6 pins.

Clocks
------

``clk`` runs at 1.08 GHz (0.926 ns). ``axil_clk`` must be the chip's
divide-by-two of ``clk``, rising with every other rising edge of ``clk``.
Every path between the two domains is timed as a synchronous path with no
synchronizer, and the port budgets count from the mean clock arrival at the
block's registers. The chip's clock tree must therefore deliver both pins
with the same edge, and must take the insertion delay below into account
when it balances the block against its own registers.

.. list-table:: Clock insertion delay at the block's registers, from an ideal pin (ps)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
     - skew
   * - ``clk``
     - SS
     - 12,542
     - 356.5
     - 367.3
     - 381.1
     - 24.6
   * - ``axil_clk``
     - SS
     - 391
     - 389.8
     - 393.0
     - 396.5
     - 6.6
   * - ``clk``
     - FF
     - 12,542
     - 214.3
     - 222.8
     - 230.4
     - 16.1
   * - ``axil_clk``
     - FF
     - 391
     - 224.7
     - 230.0
     - 233.8
     - 9.2

The port registers of each clock lie within 13.8 ps (SS) and 7.5 ps (FF) of
their mean, against a budget of 46.3 ps (``make clock-skew``). The two
pins reach their registers 25.7 ps apart at SS and 7.2 ps at FF, so a chip
that skews the pins by more than that against each other moves the
crossing paths' margins, and must time them against the models. In scan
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

.. list-table:: ``pqi``, mission mode, SS, from the SS timing model (ps)
   :header-rows: 1

   * - interface
     - budget
     - tightest port
     - margin
   * - camera stream in
     - 330
     - ``cam_sof``
     - 275.9
   * - reference stream in
     - 330
     - ``ref_data[5]``
     - 239.5
   * - ``ref_ready`` out
     - 330
     - ``ref_ready``
     - 220.2
   * - ``rec_tready`` in
     - 460
     - ``rec_tready``
     - 7.3
   * - record stream out
     - 460
     - ``rec_tvalid``
     - 139.1
   * - AXI4-Lite in
     - 1,020 (``axil_clk``)
     - ``axil_wstrb[2]``
     - 477.0
   * - AXI4-Lite out
     - 1,020 (``axil_clk``)
     - ``axil_rdata[24]``
     - 485.6
   * - scan in
     - 330
     - ``scan_in[7]``
     - 242.4
   * - scan out
     - 330
     - ``scan_out[8]``
     - 299.2

The margin is the period less 30 ps of uncertainty, less the budget, the
BUFx2 driver and the model's setup or clock-to-output (times 1.05), with the
mean arrival taken into account. It is pessimistic by up to 28 ps against
the block's own timing under its constraints, mostly because the driver
here sees the pin's whole capacitance. For ``pqi_rev2`` the tightest margin
is 65.8 ps. No port path starts or ends at a macro, so none of these rests
on the macros' typical-only views. These figures come from ``make views``
on the layout of run 009 and are repeated by the release's ``make views``.

The 0 ps minimum input delay holds only with the BUFx2 driver that the
constraints assume. With ideal drivers, ``pqi`` meets input hold at FF by
0.3 ps, and ``pqi_rev2`` misses it by 9.6 ps (``ref_data[22]``,
``axil_araddr[9]``), so the chip must drive these pins through at least a
BUFx2 or add that much delay.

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
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``axil_clk``
     - 389
   * - the other fifteen
     - ``clk``
     - 836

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
height from y = 20 um and VSS every 40 um from y = 40 um (signoff/pqi.power.toml,
generated from the final DEF).

.. list-table:: Static IR drop on the workload run
   :header-rows: 1

   * - rail
     - drop in the block
     - share of the 3% limit
     - left to the chip grid
   * - VDD
     - 0.90%
     - 30%
     - 2.10%
   * - VSS
     - 2.15%
     - 72%
     - 0.85%

Power is 124.6 mW on the workload run at TT. It counts each line-buffer
macro at 1.5 mW and each other macro at 0.5 mW, the specification's
figures, because the macros' Liberty carries no power, so the power and the
drop are estimates.

Views
-----

``make views`` writes the hand-off views of the final layout into
build/OUTLINE/views/ and reads each one back as the chip would. A view that
cannot be written or read back fails the target. None is committed.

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

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
   * - setup slack, SS
     - see runs/010
     - see runs/011
   * - hold slack, FF
     - see runs/010
     - see runs/011
   * - tightest port margin
     - 7.3 ps (``rec_tready``)
     - 65.8 ps
