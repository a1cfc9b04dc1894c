ECO engine trials
=================

The ECO stage (flow/eco/, ``make eco-layout``) was tried on the routed
release 1.1 databases of both outlines, from the clean build of dfc1fad,
with edit lists that we made from each database for the purpose. The real
edit list of the MIN_AREA change did not exist yet. Every step ran in the
layout tool with 8 threads, one outline at a time, on aeeb73a and 279e8f0
(the report's label of the chain table changed after the runs).

The trial lists have the shape of the change: 8 new flops on ``axil_clk``
(the MIN_AREA register, on chain 7) behind a new ICGx1 clock gate whose
enable comes from a new NOR2, 8 copies on ``clk`` behind the existing
``u_csr.u_active_gate.u_icg``, and 22 flops in the blob unit whose D comes
from two existing registers' QN through one or two new gates. One blob
register's D is moved to a new NAND2, which leaves two cells dead. That
makes 87 new cells, 87 new nets and 38 new scan flops. A third list
(``cases``, on ``pqi``) removes a scan flop whose chain link runs through a
hold buffer, moves that flop's one functional load to another register,
and adds a flop on ``axil_clk`` fed from a port and through a pin of a new
cell.

Results
-------

Sign-off figures are from ``signoff run ... --only slack,frozen`` on the
final DEF and GDS, with a copy of each outline's configuration that names
the ECO's files and the start DEF under [frozen] (build/signoff/OUTLINE_eco-check).
The own figures are from the stage's report (build/OUTLINE_eco/final/OUTLINE_eco.rpt),
on the router's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
     - ``pqi``, cases
   * - cells added (edit list, hold buffers)
     - 142 (87, 55)
     - 130 (87, 43)
     - 3 (3, 0)
   * - cells removed, resized, moved
     - 3, 0, 0
     - 3, 0, 0
     - 2, 0, 0
   * - fill cells removed, added
     - 238, 307
     - 220, 274
     - 5, 9
   * - nets rerouted, new and removed ones counted
     - 330 (sign-off 330)
     - 319 (sign-off 319)
     - 16
   * - start nets whose wires changed (other pins, neighbours)
     - 185 (156, 29)
     - 186 (151, 35)
     - 11 (10, 1)
   * - router violations after detailed routing, final check
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup at SS, own (start)
     - +28.3 ps (+28.3)
     - +53.9 ps (+53.9)
     - +28.3 ps (+28.3)
   * - setup at SS, sign-off (release 1.1)
     - +37.0 ps (+37.0)
     - +59.8 ps (+59.8)
     - not run
   * - hold at FF, own (start)
     - +10.6 ps (+14.0)
     - +10.6 ps (+13.9)
     - +13.4 ps (+14.0)
   * - hold at FF, sign-off (release 1.1)
     - +8.1 ps (+13.6)
     - +8.8 ps (+13.0)
     - not run
   * - hold at SS, func and shift, own (start)
     - +18.7 ps (+34.0)
     - +16.3 ps (+33.5)
     - +34.0 ps (+34.0)
   * - shift, setup at SS and hold at FF, sign-off
     - +3,348.3 ps, +8.1 ps
     - +3,312.7 ps, +8.8 ps
     - not run
   * - scan shift check
     - PASS, 12,967 flops
     - PASS, 12,967 flops
     - PASS, 12,929 flops
   * - wall time of the steps
     - 46 s (82 s with the timing and report)
     - 44 s (77 s)
     - 42 s (76 s)

Setup is unchanged in both outlines, and the worst paths are still the
multipliers of release 1.1. Hold at FF falls by 5.5 and 4.2 ps against the
release in sign-off's reading, on paths that the ECO made, and ends at the
10 ps repair margin on our extraction. Sign-off's worst hold in
both outlines is a new MIN_AREA flop into the scan input of the next flop
of chain 7, in both modes, and our extraction read that hold about 2 ps
higher than sign-off's (2.5 and 1.8 ps). The repair found 16 endpoints
under the margin in each outline and needed one round. Scan shift repaired
nothing, because the new links met the margin after the mission-mode
repair.

The incremental global routes reported no overflow, and every detailed
route ended without violations. Step times for ``pqi`` were 7 s for the
edit and global route, 6 s for detailed routing, 10 s for the mission-mode
repair with its routing, 4 s for the shift repair, 2 s for fill, 5 s for
the final report and 12 s for the GDS.

.. code-block:: text

   pqi, sign-off (slack, frozen)
   PASS  slack        36 of 36 items passed, 269 s
   FAIL  frozen       0 of 1 items passed, 115 s
           fail placement: 3 changes: u_blob._16572_ (removed), u_blob._24526_ (removed), u_blob._27142_ (removed)
   figures: period_ns=0.926 setup_slack_ns=0.037031 hold_slack_ns=0.00811

Its frozen figures are 142 cells added, 3 removed, 0 resized, 0 moved and
330 nets rerouted, as the stage's own report counts them. The frozen check
fails only on the removed cells, which an ECO's [frozen]
entry must list under ``except``; the removed fill does not count there.
Besides the two cells of the list, the edit step removed the inverter
``u_blob._16572_``, which fed nothing else.

What the first trials taught
----------------------------

**The new clock gate.** On the nearest leaf of ``axil_clk`` the gate clocked
its eight flops 91 ps after the domain's mean at SS (617.6 ps against
526.4 ps, ``pqi``). A first list, whose flops lay scattered over the
register block, had them 172 ps late (698.1 ps), and the hold into them
read -152.7 ps at SS on the global routes. The edit step now hangs
each new clock gate on the tree net whose arrival brings its registers
nearest the domain's mean, at 0.1 ps a micron of wire. Its registers then
came within 6.4 ps (``pqi``) and 9.6 ps (``pqi_rev2``) of the mean, on
nets 7.2 and 3.0 um away.

**Room for the new cells.** With fill removed in a window around each new
cell, the legalizer moved 9 cells by up to 17 um, because the freed room
lay between existing cells in pieces narrower than a flop. Each new cell
now goes into the nearest run of fill that is wide enough, and only the fill
under it is removed, so the legalizer moves nothing (0.0 um in every trial)
and 160 fill cells left on that list where 1,143 had before.

**Fill names.** The fill placed back took the names of fill that the ECO had
removed, so the comparison counted 79 fill cells as resized start cells.
New fill now gets names of its own.

Open
----

- The stage has not met the real edit list. The trial lists name cells as
  the netlist writes them, with plain brackets, and the edit step found them
  under the database's escaped names.
- Only the slack and frozen checks of sign-off ran. The whole run, and with
  it the equivalence of the ECO netlist with the changed RTL, the routing,
  DRC and LVS of the new GDS, and the clock checks, did not.
- The floorplan check reads the chain lengths of the pin table (836 and
  389), which the new flops change. It was not run on the ECO layouts.
- Every port of this design reaches its logic through a buffer or an
  inverter pair, so a port reference always found a net of the port's own
  polarity. A port that has only an inverter stops the edit step with an
  error.
- Repair may buffer only the new nets, the nets with other pins and those
  that the router moved. A start path whose hold fell under the margin
  without any of its nets changing could not be repaired. None did in the
  trials.
