Whole sign-off run with the retimed tap masks
=============================================

After run 007 the tap-mask registers were listed under ``[[retimed]]``
(the reason is in signoff/pqi.toml), the checkers waited for the first reset
before judging handshakes, and the pending list kept only the second
outline's row. The whole run ``signoff run signoff/pqi.toml -j 8 --record``
on the layout of commit 5221045 (the layout of run 006, rebuilt by the flow
with the same figures) took 27 minutes and passed every check of the command:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  crossings    3 of 3 items passed, 260 s
   PASS  bench        16 of 16 items passed, 290 s
   PASS  grid         7 of 7 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 451 s
   PASS  constrained  19 of 19 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 452 s
   PASS  sdc          21 of 21 items passed, 452 s
   PASS  macros       15 of 15 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  power        4 of 4 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 850 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  routing      6 of 6 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1598 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - this run
   * - setup slack, SS (ps)
     - +39.1
     - +39.1
   * - hold slack, FF (ps)
     - +12.8
     - +12.8
   * - IR drop, VDD and VSS
     - 0.90%, 2.15%
     - 0.90%, 2.15%
   * - rtl
     - fail (320 registers)
     - pass (1,495 of 40,190 points on 20,000 random cycles)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The DRC deck ran on 311 of the die's 1,554 windows, as the command draws
them; 147,464 markers lie in the 14 rules that stock blocks break too. The
macros' timing and power views are typical only, so slack on paths through
them, power and IR drop are estimates. The own checks then ran on the same layout, with the SS parasitics of this
run. Scan shift, skew and the SLVT share passed. The clock-path slew check
failed at SS in both modes on one pin, the input of a leaf buffer behind the
line buffer's read clock gate:

.. code-block:: text

   buffer         63.9      60.0  clkbuf_leaf_0_u_linebuf__2071_/A
   FAIL clock slew func SS: 1 of 14432 pins over the limit
   PASS clock slew func TT: worst 54.7 ps
   PASS clock slew func FF: worst 52.2 ps

Sign-off judges clock slew only at register clock pins at the typical corner,
where it read 30.6 ps, so only our own check sees this pin. It stands in
signoff/pending, and the design is not signed off until an ECO on the routed
database mends it.

Not run: the second outline's whole sign-off.
