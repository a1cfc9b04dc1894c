Release 2.1, ``pqi_rev2``
=========================

In the same clone of e0ea1a5 (record "Release 2.1, pqi"), the second
outline's layout was built to GDS from 09:04 to 09:07, while the base
outline's whole run went, and ``make signoff OUTLINE=pqi_rev2`` started
at 09:07: the floorplan check on the placed and the final DEF with the bad
cases and the power-source check, then the wait for the sign-off slot,
which the base outline's whole run held. Its ECO layout was built ahead
meanwhile (``make eco-layout ECO_NAME=record_sequence OUTLINE=pqi_rev2``,
09:07 to 09:29), which ``make signoff-eco`` then found up to date. The
whole run ``signoff run signoff/pqi_rev2.toml -j 8 --record --out
build/signoff/pqi_rev2-full`` took the slot at 09:40 and ran to 10:16;
every own check and their self-test followed, then ``make signoff-eco``:
the patched bench's runs and self-test, the patch proof with its bad edit
list, the spare supply, the floorplan check with the list of used spares
and its bad cases, and the whole run ``signoff run
signoff/pqi_rev2_eco.toml -j 8 --record --out
build/signoff/pqi_rev2_eco-full``, which waited for the slot from 11:17
and ran from 11:26 to 12:16, and every own check on the ECO layout with
its self-test. It ended at 12:59 with ``signoff pqi_rev2_eco: every step
passed`` and ``signoff pqi_rev2: every step passed``.

The final DEF of ``pqi_rev2`` is byte for byte that of the release 2.0
checkout, and the ECO layout's final DEF and edit list are byte for byte
those of the working build (record "Release 2.1, the ECO on pqi_rev2").

The release 2.0 layout, ``pqi_rev2``
------------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 259 s
   PASS  rtl          7 of 7 items passed, 1205 s
           note: not a full proof: 789 of 40348 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1754 s
   PASS  drc          3 of 3 items passed, 2123 s
   SIGNOFF PASS pqi_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the run equals that of release 2.0's whole run (setup
+43.1 ps, hold +12.2 ps, IR drop 0.837% and 0.576%, power 61.7 mW), but the
simulation's time. The rtl check, at sixteen times the usual budgets,
proved all but 789 of 40,348 compare points (release 2.0's run: 1,503).
The own checks and their self-test passed as in release 2.0 (clock-path
slew 48.4 ps at SS, scan enable 151.5 ps, SLVT 14.36%, input hold with
ideal drivers +19.9 ps at ``axil_wdata[5]``).

The ECO, ``pqi_rev2_eco``
-------------------------

.. code-block:: text

   PASS eco patch pqi_rev2: the edited layout equals the patched synthesis at 14379 points, every new cell on a spare master
   FAIL eco patch pqi_rev2: the edited layout differs from the patched synthesis at 1 points (u_recout.u_fifo.u_macro/wd_in[56]), ...
        (the bad edit list with one rewire dropped, which the proof must fail)
   eco supply: 74 spare cells needed (66 for the edit list, 8 hold buffers budgeted)
   eco supply: within 40 um the spares fall short by 42 cells; within 70 um by 20 cells

   Spares used: 66 (66 for the edit list, 0 hold buffers)
     by master  AND2x2 2, AOI21x1 11, INVx1 3, INVx2 5, NAND2x1 9, NOR2x1 8, OAI21x1 12, SDFHx1 8, XNOR2x1 8
     by cluster centre_0 10, centre_1 14, centre_4 1, channel_b_0 16, south_2 6, south_3 6, south_4 7, south_5 6
   Nets rerouted 94 in all (36 start nets changed, 58 added, 0 removed)

Largest distance from the FIFO's write-data pins 214.7 um
(``spare_centre_1_12``); from the middle of the connected cells 101.9 um
(``spare_south_2_28``). The worst paths through the used spares are those
of the working build's record: setup +177.4 ps at SS, hold +20.8 ps at FF.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 302 s       base_layers, pins, outline: 0 changes
   PASS  rtl          7 of 7 items passed, 1500 s
           note: not a full proof: 799 of 40342 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 2672 s
   PASS  equiv        6 of 6 items passed, 2971 s      13017 of 13017 registers' next states proved
   SIGNOFF PASS pqi_rev2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - figure
     - ``pqi_rev2``
     - ``pqi_rev2_eco``
   * - setup slack, SS (TT, FF)
     - +43.1 ps (+165.0, +225.2)
     - +42.9 ps (+164.9, +225.0)
   * - hold slack, FF
     - +12.2 ps (scan shift; +13.3 ps in mission mode)
     - +12.2 ps (scan shift; +13.3 ps in mission mode)
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - n/a
     - 0, 0, 0, 0; 93
   * - IR drop, VDD and VSS
     - 0.837%, 0.576%
     - 0.837%, 0.576%
   * - mean insertion ``clk``, SS and FF
     - 456.3, 277.1 ps
     - 456.4, 277.2 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 462.1, 279.9 ps
     - 462.1, 279.9 ps
   * - power, workload at TT
     - 61.7 mW
     - 61.7 mW
   * - rtl compare points on random cycles
     - 789 of 40,348
     - 799 of 40,342
   * - coverage, design's bench
     - 99.7% lines, 98.2% branches
     - 99.7% lines, 98.3% branches
   * - mutants, design's bench (all runs)
     - 93.3% and 95.0% (96.7% and 95.0%)
     - 93.3% and 95.0% (96.7% and 95.0%)

Every figure of the ECO level's run equals that of the working build's run
(record "Release 2.1, the ECO on pqi_rev2"), but the simulation's time.

Before the ECO level's run, the patched bench passed its 17 runs and its
self-test; the floorplan check with the list of used spares passed 85
items and read revision 0x03 with bit 0 from a used spare, and rejected the
list short of ``spare_centre_0_14`` and the read mux back on the old tie's
stub net. The ECO self-test's bad edit lists are written for ``pqi`` and
ran there.

Own checks on the ECO layout with its whole run's parasitics: scan shift
through all 16 chains (13,107 flip-flops, 975 cycles), clock-path slew
48.4 / 39.2 / 36.2 ps at SS / TT / FF in both modes, clock skew and the
port registers' spread, scan enable 151.5 / 106.5 / 91.7 ps, SLVT share
14.36%, input hold with ideal drivers +19.8 ps at ``scan_in[5]``: all
PASS, and ``make checks-selftest`` caught every bad input. ``make
eco-paths`` on the same parasitics, with the 66 used spares, gave setup
+177.4 ps at SS (``u_recout.write_high_q`` to ``spare_centre_1_3/D``) and
hold +20.8 ps at FF (``u_recout.high_word_q[56]`` to ``wd_in[56]``).

Views and the insertion comparison
----------------------------------

``make views views-selftest VIEWS_BUILD=build/pqi_rev2_record_sequence
OUTLINE=pqi_rev2`` (12:59 to 13:01) wrote and read back every view of the
ECO layout: the LEF's 292 pins and its size 187.92 x 738.99 um equal
release 1.1's, the models match the block in both modes at SS, TT and FF
(largest difference 1.02 ps), every port fits its budget at SS (tightest
20.3 ps), and the self-test caught each bad view. ``make views-insertion
INSERTION_SUFFIX=_record_sequence`` then compared both ECO models:

.. code-block:: text

   clk min: 12.7 ps between outlines          (SS)
   clk max: 1.7 ps between outlines
   axil_clk min: 4.4 ps, max: 5.4 ps
   PASS clock insertion SS
   clk min: 3.3 ps, max: 1.1 ps               (FF)
   axil_clk min: 3.9 ps, max: 4.4 ps
   PASS clock insertion FF

Release run
-----------

``signoff run signoff/pqi_rev2_eco.toml --release -j 8 --out
build/signoff/pqi_rev2_eco-release`` started once ``make signoff
OUTLINE=pqi_rev2`` had ended, waited for the slot while the release run of
``pqi_eco`` went, and ran from 13:03 to 13:50:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2548 s
           note: survivor 23 (all): .../rtl/pqi_pulse_edge.sv:17: u_blob.u_runs.g_list[0].u_list.rst_n stuck at 0 ...
           note: survivor 27 (all): .../rtl/pqi_csr.sv:340: bit 21 of a constant inverted in 'if (!rst_core_n) begin' ...
           note: survivor 91 (control): .../rtl/pqi_blob_runs.sv:284: u_blob.u_runs.joined_now[2] stuck at 0
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi_rev2_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release only the design's own bench counts: 99.7% of lines and
98.3% of branches, and 93.3% of all mutants and 95.0% in control logic,
with the three survivors of release 2.0. Every other figure equals the
whole run's, and the record check passed its 17 figures against
runs/signoff.csv, which the checkout's whole runs left unchanged.
