Placement
=========

The first placement of the full design (before commit 8429688) missed the
slow corner by 129 ps, TNS -1.77 ns. The worst path ran from ``rst_n``
through the reset synchronizer's test bypass to ``rec_tvalid``:

.. code-block:: text

   rst_n -> u_rst_core bypass (OA222) -> rec_tvalid AND   slack -128.6 ps

Synthesis had folded ``test_mode ? rst_n_in : stage2`` into one gate with a
redundant term, so the pin reached the logic in mission mode. Commit 8429688
writes the bypass as two kept terms; the path then disappears, and sign-off's
reset crossing rule passes on the netlist.

With that netlist and no repair, the multipliers of ``u_vfilter``,
``u_hfilter`` and ``u_score`` missed by up to 76 ps. A setup repair before
legalization, aimed 60 ps above zero to leave room for the clock tree and the
router, closed them.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - TNS (ns)
   * - first netlist, density 0.60, no repair
     - -128.6
     - -1.77
   * - first netlist, repair aimed at 20 ps
     - -81.8
     - -0.08
   * - current netlist, no repair
     - -76.1
     - -1.87
   * - current netlist, repair aimed at 0, 20 and 60 ps (density 0.50)
     - +12.4, +25.6, +60.7
     - 0
   * - current netlist, density 0.60, repair aimed at 60 ps
     - +69.5
     - 0
   * - the same, ``pqi_rev2``
     - +67.1
     - 0

A global route of the final placement that was not kept showed no overflow,
5.4% use and a busiest cell of 87% at (123.1, 401.3) um, at the mouth of
channel B. Density 0.50 gave 3% more wire and a busiest cell of 92%, so 0.60
stays. The CI run of commit 4d4c49d repeated the final figures exactly
(WNS +69.5 ps, TNS 0).

Not checked at this stage: hold, the clock tree, port skew and IR drop.
