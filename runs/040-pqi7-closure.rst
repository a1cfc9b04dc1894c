Closing pqi7
============

After the floorplan of record "The floorplan of pqi7, judged at placement
and global route", two things stood between the derivative and its
sign-off.

The floorplan check
-------------------

``make check-floorplan OUTLINE=pqi7`` on the first layout of the real
netlist failed one item of 76:

.. code-block:: text

   FAIL spares near u_blob: 8 clk flops within 30 um of the median place 90.3 89.1 of 16236 cells, want 16 clk

The south spare row stood halfway between the small macros (whose top is
the run lists' at 71.8 um) and the line-buffer columns (148.8 um), at
107.6 um. The blob extractor's cells gather lower, near the macros' pins,
so ``south_2`` lay 19.9 um from their median place and ``south_3`` 31.0 um.
The nine-tap band above its macros is 24.8 um tall, where mid-height and
the logic meet. In a band more than twice the 30 um reach of a spare
(77 um in ``pqi7``), the south row now stands half a reach above the
macros (flow/spares.tcl, commit e571e7f). The nine-tap spare table came out
byte for byte the same, and ``pqi7``'s moved its five south clusters to
86.8 um:

.. code-block:: text

   PASS spares near u_blob: 16 clk flops within 30 um of the median place 90.2 89.4 of 16357 cells, want 16 clk
   76 passed, 0 failed

The mutant check
----------------

The first whole run of ``pqi`` on the new base layers failed the mutant
check alone, with none of 30 and none of 20 mutants caught. The RTL then
named its top module by a define (``module `PQI_TOP``), and the mutant
check finds the top module by its name in the RTL text, so each mutated
copy never took the design's place and every run passed. Commit fc48ad3
spells out both names (``module pqi7`` under ``PQI7``, otherwise ``module
pqi``), and the design check and both netlists stayed as they were. In CI
on a clean clone of 5d6b9c0 both benches caught 28 of 30 and 19 of 20.

Sign-off of the working build
-----------------------------

``make signoff OUTLINE=pqi7`` in the working build of e571e7f (layout as in
the release candidate 740a5eb, whose changes after it touch the sign-off
steps alone) ended with "signoff pqi7: every step passed":

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - whole sign-off run
     - SIGNOFF PASS, 28 passed: setup +32.0 ps at SS (TT +153.6, FF
       +218.7), hold +13.6 ps at FF, IR drop VDD 1.119% and VSS 1.002%,
       51.1 mW, die 120,462 um2
   * - rtl check, points on random cycles
     - 636 of 36,217: 633 bits of the product registers of the filters'
       and the score's multipliers (``low_product``, ``high_product``) and
       3 of the horizontal and vertical adder trees (``group_sum``)
   * - final netlist against the RTL (equivalence tool)
     - equivalent, every point
   * - clock insertion, mean at SS / FF
     - ``clk`` 463.7 / 279.1 ps, ``axil_clk`` 468.5 / 283.5 ps; port
       register spread 8.8 and 2.5 ps at SS (budget 46.3 ps)
   * - scan shift
     - 16 chains, 11,787 flip-flops, 889 cycles
   * - clock-path slew
     - 48.8 / 42.7 / 39.8 ps at SS / TT / FF
   * - scan-enable tree
     - 142.9 / 109.8 / 99.1 ps
   * - SLVT share
     - 14.83%
   * - input hold, ideal drivers
     - +23.3 ps (``cam_data[31]``)
   * - floorplan check
     - 76 of 76 at placement and at the final stage
   * - views
     - written and read back, LEF pins equal the digest of its first
       layout, tightest port margin 7.9 ps (``rec_tready``), self-test
       caught every bad view

The rtl check's open points are the filters' and the score's multipliers,
which synthesis builds in another form than the RTL, so their proofs run
out of time within the budgets. The equivalence tool's proof of the final
netlist covers them.
