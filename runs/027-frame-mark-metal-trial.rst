The frame mark, a metal-only trial
==================================

The spare cells of release 2.0 are meant for a late change in metal alone.
We tried that on a copy before any real change needs it: the trial change
``frame_mark`` (eco/frame_mark/, FRAME_MARK at 0x020 and revision 0x03)
goes into the release 2.0 layout of ``pqi`` on spare cells, with no cell
added, removed, moved or resized, and is judged by the level ``pqi_trial``.
The trial stays out of the release layouts, and ``make signoff`` never
runs it.

The start is the release 2.0 layout of ``pqi``: the working build's
``make final gds OUTLINE=pqi`` of the release flow, whose final DEF is byte
for byte that of the release checkout of 5cc7d07 (record "Release 2.0,
pqi"). The engine and the level are those of commit 049147c. The runs:

.. code-block:: text

   make eco-sim eco-fourstate ECO_NAME=frame_mark
   make eco-patch eco-patch-check ECO_NAME=frame_mark
   make eco-layout eco-selftest eco-check-floorplan eco-check-floorplan-case ECO_NAME=frame_mark
   signoff run signoff/pqi_trial.toml --only frozen,structure,equiv,rtl,slack -j 4 --out build/signoff/pqi_trial-own
   make eco-paths CHECK_DEF=build/pqi_frame_mark/final/pqi.def \
     CHECK_SPEF_DIR=build/signoff/pqi_trial-own/parasitics ECO_PATH_CELLS="the used spares"

The engine was first developed on an earlier build of release 2.0, before
the timed macro clock chains (f4b1bc4), whose figures differ a little; the
figures below are all from the release layout.

The change
----------

The patched bench passes all 16 runs and the four-state run on the changed
copies. It fails on the unchanged RTL and on a compare that ignores bit 7,
because every run ends with FRAME_MARK on the last FRAMES count and then
with each of its bits flipped. Synthesis of the changed copies gives 56,351
cells, 675 more than the release's, most of them in the filters: the
register block's few new gates move the synthesis of the other units too.

The patch
---------

The cones of the changed points, copied from the new synthesis as the
all-layer mode does, came to 280 cells. Split into spare masters they
needed 269 AND2, 140 OR2 and 133 NAND2 gates alone, where all 31 clusters
hold 62, 62 and 124. In metal mode each changed point keeps its old net
and takes only the difference: the read data of 0x020 is ORed in, and the
two error responses lose 0x020 by an AND. ABC collapses the differences
and the new flops' inputs, factors them and maps them onto the spare
gates, each at an area that grows as the table holds fewer of it.

.. code-block:: text

   eco patch pqi: 12 changed points, 8 added registers and gates, 22 copied cells, 0 dead cells, 107 new nets
   eco patch pqi: on spare masters, 108 cells: 3 AND2x2, 2 AOI21x1, 15 INVx1, 30 NAND2x1, 23 NOR2x1,
     8 OAI21x1, 15 OR2x2, 8 SDFHx1, 3 XNOR2x1, 1 XOR2x1
   PASS eco patch pqi: the edited layout equals the patched synthesis at 14379 points, every new cell on a spare master

The changed points are the nine read-data bits and the read and write
responses of the AXI4-Lite slave, and the kept net ``u_csr.revision[0]``,
which now takes a spare inverter on its cluster's tie-low. The old TIELO of
that bit stays in place with its pin open. A second run on the same inputs
wrote the same edit list byte for byte, and ``make eco-patch-check`` fails
on the list with one rewire dropped (``axil_rdata[0]``).

The layout
----------

.. code-block:: text

   Spares used: 108 (108 for the edit list, 0 hold buffers)
     by master  AND2x2 3, AOI21x1 2, INVx1 6, INVx2 9, NAND2x1 30, NOR2x1 23, OAI21x1 8, OR2x2 15,
       SDFHx1 8, XNOR2x1 3, XOR2x1 1
     by cluster centre_5 16, centre_6 15, centre_7 9, centre_8 9, centre_9 6, channel_a_4 2,
       channel_b_3 11, channel_b_4 2, csr_east 12, csr_north 23, csr_west 3
   Nets rerouted 178 in all (79 start nets changed, 99 added, 0 removed)
   Router violations: 0 after the ECO's detailed route, 0 in the final check
   Wall time (s): 1_edit 7, 2_route 6, 3_hold_func 7, 4_hold_shift 6, final report 7, GDS 13, 46 in all

The register block's three clusters gave 38 spares, and the rest came from
the centre channel above them and from channel B. The hold repair found
nothing under its 10 ps margin in either mode. On the earlier build, a copy
with a margin of 13 ps put one spare BUFx4 of ``south_2`` before
``u_blob.u_runs.g_list[1].u_list.u_macro/wd_in[4]``, 44.2 um away, and
hold at FF went from +12.5 to +13.3 ps.

The floorplan check accepts the layout with the stage's list of used spares
(82 passed) and reads the revision as 0x03, bit 0 from a used spare.
Without the list it fails 12 items, and with the list short of its first
spare it fails on that spare:

.. code-block:: text

   FAIL spares/csr_north: spare_csr_north_9 A on u_csr._0845_, not on the tie, and it is not on the list of used spares

Timing
------

The ECO stage times start and result on the router's extraction, and
sign-off's slack check times the result on its own. ``make eco-paths``
reports the worst paths through the 108 used spares on sign-off's
parasitics: setup from ``g_counter[6].count[1]`` (FRAMES) through the
compare to ``axil_rdata[8]``, hold from ``write_data[4]`` into a mark flop.

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - trial
   * - setup at SS, func (ECO stage)
     - +49.6 ps
     - +49.6 ps
   * - hold at FF, func (ECO stage)
     - +11.9 ps
     - +11.9 ps
   * - shift, setup at SS and hold at FF (ECO stage)
     - +3,208.8 ps, +11.9 ps
     - +3,207.5 ps, +11.9 ps
   * - setup at SS, hold at FF (sign-off's slack)
     - +52.6 ps, +11.1 ps (whole run of the release)
     - +52.7 ps, +11.1 ps
   * - shift, setup at SS (sign-off's slack)
     - +3,295.1 ps
     - +3,294.7 ps
   * - worst setup at SS and hold at FF through the used spares
     - none
     - +105.0 ps, +31.3 ps

Sign-off
--------

The level ``pqi_trial`` (signoff/pqi_trial.toml) includes the
specification's limits and the power fragment of ``pqi``, names the changed
copies as its design and the trial's synthesis, DEF and GDS as its files,
and holds base layers, pins and outline to the start DEF that the ECO stage
keeps aside. The start's slack is that of the release's whole run.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   PASS  frozen       3 of 3 items passed, 130 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  rtl          7 of 7 items passed, 882 s
           note: not a full proof: 784 of 40384 compare points rest on 20000 random cycles
   PASS  equiv        6 of 6 items passed, 971 s
   SIGNOFF PARTIAL pqi_trial (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - frozen figure
     - trial
   * - ``base_layers``, ``pins``, ``outline``
     - 0 changes each
   * - ``cells_added``, ``cells_resized``, ``cells_moved``
     - 0
   * - ``cells_removed``
     - 1
   * - ``nets_rerouted``
     - 178

The first run of the same groups, without ``patience``, ended in an error
of equiv: 5 of 6 items passed, and 194 registers' next states were
undecided, the five that it named in ``u_hfilter``'s multipliers. rtl then
left 1,502 points to the random cycles.

What failed on the way
----------------------

- On main, before the merge, ``make final`` stopped twice: the floorplan of
  the new netlist was one site narrower than the pin table, and then the
  pin table's chains held fewer flops than the stitch found. dev-spares
  fixes both; until the merge the trial's edit lists were tried on a local
  layout with the outline and chain lengths set by hand, never committed.
- fraig left 229 multiplier bits of ``u_hfilter`` unproved on the local
  layout, and 276 points on release 2.0, since synthesis built the
  multipliers anew. The proof now sends what fraig leaves to iprove, which
  also named the eleven points of 0x020 that 1,024 random words had missed.
- The first metal mapping read ABC's constant outputs wrongly and gave every
  point an XOR patch. Two runs then gave 100 and 104 spares, because pins
  were taken in the order of Python's sets.
- The first try of each list differs at the eight mark flops' inputs: a net
  reused for its random words is not the one needed, and the second try
  copies the cone behind it.
- The all-layer edit step stopped on the release 2.0 layout at
  ``scan_out[8]``, which repair ends on an inverter pair. Chains now end on
  the last repeater of either kind.
- At the usual budgets sign-off's equivalence check left 194 registers
  undecided, among them ``u_hfilter``'s multiplier bits, and the trial level
  now runs with ``patience = 4``.

Open
----

- The trial ran on ``pqi`` alone, and no whole sign-off run of
  ``pqi_trial`` was made.
- Sign-off's frozen figures give one removed cell, while its base-layer item
  finds no change. The cell is the old tie of revision bit 0: the
  engine takes its output off its net, the final DEF still places it, and
  the netlist that the frozen check writes from the DEF lists it with no
  pin. Leaving the tie on its net with no load (and the floorplan check's
  rule for a changed revision bit following that) should clear the figure;
  it was not tried.
- The spares came from up to 300 um up the centre channel, because the
  register block's clusters hold 84 gates and the change took 100.
