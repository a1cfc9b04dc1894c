Release 3.0 candidate
=====================

Commit 740a5eb was cloned into /var/cache/rel30 with an empty build folder
and ``make signoff`` ran there from 17:08 UTC on 27 December 2026: every
level in turn (``pqi``, ``pqi_rev2``, ``pqi7``), each with its layout, the
floorplan checks and their bad cases, the power-source check, for ``pqi``
the ECO engine's self-tests, the whole recorded sign-off run, the own
checks and their self-test, the equivalence proof of the final netlist
and the views, then the insertion comparison of the nine-tap models.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
     - ``pqi7``
   * - whole sign-off run
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup at SS (TT, FF)
     - +41.4 ps (+157.1, +220.0)
     - +42.6 ps (+162.3, +225.0)
     - +32.0 ps (+153.6, +218.7)
   * - hold at FF
     - +13.9 ps
     - +13.0 ps
     - +13.6 ps
   * - mean insertion ``clk``, SS / FF
     - 455.4 / 274.5 ps
     - 458.7 / 274.0 ps
     - 463.7 / 279.1 ps
   * - mean insertion ``axil_clk``, SS / FF
     - 456.2 / 274.3 ps
     - 460.3 / 277.0 ps
     - 468.5 / 283.5 ps
   * - IR drop VDD / VSS
     - 1.374% / 0.852%
     - 1.215% / 0.703%
     - 1.119% / 1.002%
   * - power
     - 61.5 mW
     - 60.8 mW
     - 51.1 mW
   * - rtl check, points on random cycles
     - 785 of 40,324
     - 790 of 40,331
     - 636 of 36,217
   * - of them multiplier product registers / adder-tree sums
     - 780 / 5
     - 784 / 6
     - 633 / 3
   * - final netlist against the RTL (equivalence tool)
     - equivalent
     - equivalent
     - equivalent
   * - coverage, design's bench
     - 99.7% lines, 98.3% branches
     - 99.7%, 98.2%
     - 99.7%, 98.3%
   * - mutants, design's bench (every run)
     - 93.3% and 95.0% (96.7%, 95.0%)
     - the same
     - the same
   * - floorplan check, placed / final
     - 82 / 82 passed
     - 84 passed, 1 failed / the same
     - 76 / 76 passed
   * - make signoff of the level
     - every step passed
     - failed: floorplan, floorplan-final
     - every step passed

``make signoff`` ended at 19:45 UTC after 9,417 s with "signoff: failed:
pqi_rev2". The insertion comparison of the nine-tap timing models passed at
SS and FF, and its self-test rejected a model with ``clk`` 20 ps late. The
own checks of ``pqi7`` gave the figures of the working build (scan shift 889
cycles, clock-path slew 48.8 ps, scan-enable slew 142.9 ps, SLVT 14.83%,
input hold +23.3 ps, tightest model port margin 7.9 ps at ``rec_tready``).

The one failure is the item "spares near u_csr" of ``pqi_rev2``:

.. code-block:: text

   FAIL spares near u_csr: 8 clk, 4 axil_clk flops within 30 um of the median place 97.6 436.1 of 3393 cells, want 8 clk, 8 axil_clk

The register block of ``pqi_rev2`` is placed 33 um above the middle of the
centre channel, where its three spare clusters stand, and only the north
cluster's axil_clk flops are within reach. Two tries in the working build
moved the clusters rather than the block: the clusters 20 um higher, and
axil_clk flops also in the centre clusters beside the register block's
slot. Each time the block's median place moved as well (to 468.2 and
465.2 um in ``pqi_rev2``, and from 416.9 to 445.5 um in ``pqi``), since
the fixed spare cells take part in the placement. Holding the block in a
placement fence around its clusters (commit 7c47b26) put its median at
413.4 um in ``pqi``, 406.9 um in ``pqi_rev2`` and 405.8 um in ``pqi7``,
and every level's floorplan check passed at placement and at the final
stage, with routed setup of +27.5, +37.7 and +14.3 ps on the router's own
estimate. The fence changes the placement of every level, so release 3.0
is built again from a commit that holds it.

The whole runs' figures of ``pqi`` equal those of the working build's run at
15:03 but for the mutant check (that run had the RTL before fc48ad3), and
those of ``pqi7`` equal the working build's ``make signoff OUTLINE=pqi7``
(run record "Closing pqi7") in every figure of the table. The candidate's
final DEF of ``pqi`` is byte for byte the working build's before the fence.

A whole run of ``pqi_rev2`` with the fence, in the working build of 7c47b26
without ``--record`` (``signoff run signoff/pqi_rev2.toml -j 8 --out
build/signoff/pqi_rev2-fence``, 19:47 to 20:14 UTC), passed 28 checks with
setup +41.3 ps and hold +10.8 ps (61.8 mW), and failed the record check
alone, on the wire length that the fence moves (562,150 um against the
candidate's recorded 545,380 um, 3.1%). The release's whole runs record
their figures afresh.
