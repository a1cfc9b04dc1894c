Macro spacing and macro clock slew
==================================

The first detailed route left 60 violations, all metal spacing in the four
line-buffer columns:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_linebuf.g_bank\[0\].g_slot\[2\].u_sram.u_macro inst:u_linebuf.g_bank\[0\].g_slot\[3\].u_sram.u_macro
     bbox = (2.7000, 236.4400) - (23.0300, 236.4480) on Layer M1
   [WARNING DRT-9910] 60 violations are left after 8 rounds; this layout does not close.

The macro script places each macro of a column one macro height below the
last and then snaps it down onto the M4 tracks, which left gaps of 8 nm
between the obstructions of neighbouring macros. That gave 48 markers between
macros (M1 to M4 at 12 gaps) and 12 between a wire and a macro at the mouth
of the gap. A gap of one M4 pitch still left 12 markers on M4, because the
obstructions count as wide metal, which wants 72 nm there. The columns now
keep two pitches (96 nm) plus the snap, and the route is clean.

The same run was the first with the router's repair on extracted wires after
detailed routing. It held setup at +24.0 ps and hold at +13.6 ps, and named
the macro clock pins:

.. code-block:: text

   [WARNING CTS-0989] On the wires 21 clock pin(s) of blocks pass their limit on slew,
   the worst u_linebuf.g_bank\[0\].g_slot\[7\].u_sram.u_macro/clk with 87.0 ps for 60.0.

A fakeram clock pin loads 25 fF, which a BUFx4f at the end of a 40 um wire
cannot drive within 60 ps at SS. The chains now use BUFx12f, and no pin is
over its limit.

.. list-table::
   :header-rows: 1

   * - run
     - gap between stacked macros
     - router violations
     - macro clock pins over slew
   * - first route
     - 8 nm
     - 60
     - not checked
   * - one M4 pitch, BUFx4f chains
     - 56 nm
     - 12
     - 21 (87 ps)
   * - two M4 pitches, BUFx12f chains
     - 104 nm
     - 0
     - 0

Not checked: the routed timing that the flow exported for the first two
runs. The export timed the routed design before the extracted wires reached
the timer, so its figures (hold -31 and -33 ps) were dropped. The export now
writes and reads a SPEF and takes the port budgets afresh from the routed
tree.
