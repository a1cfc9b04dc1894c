Release 2.1, ``pqi``
====================

Commit e0ea1a5 was cloned into an empty folder, with an empty build/, and
``make signoff`` ran there from the RTL at 09:00 UTC on 27 December 2026.
It built the release 2.0 layout of ``pqi`` (macro Liberty copies,
synthesis, floorplan with the pin table and the spare table, placement
with the scan stitch, clock tree, routing, post-route repair, fill, GDS;
three minutes), checked the floorplan on the placed and the final DEF with
its bad cases and the power sources, and took the sign-off slot for the
whole run ``signoff run signoff/pqi.toml -j 8 --record --out
build/signoff/pqi-full`` (09:03 to 09:40). Then came every own check and
their self-test, and ``make signoff-eco`` with the change of the release
(``RELEASE_ECO = record_sequence``): the patched bench's runs and its
self-test, the patch proof with its bad edit list, the spare supply, the
ECO layout, the floorplan check with the list of used spares and its bad
cases, the ECO self-test, the whole run ``signoff run
signoff/pqi_eco.toml -j 8 --record --out build/signoff/pqi_eco-full``
(10:38 to 11:26) and every own check on the ECO layout with its
self-test. It ended at 12:08 with ``signoff pqi_eco: every step passed``
and ``signoff pqi: every step passed``.

The second outline's ``make signoff`` went beside it in the same folder
(record "Release 2.1, pqi_rev2"); each whole run waited for the sign-off
slot, so no two sign-off runs overlapped. While the base whole run went,
the change's synthesis and the ECO layout of ``pqi`` were built ahead
(``make eco-synth`` and ``make eco-layout ECO_NAME=record_sequence``, 09:04
to 09:26), which ``make signoff-eco`` then found up to date. The first try
of that ECO layout stopped at once, at 09:04, on the synthesis stamp's
temporary file, which the second outline's layout build, started in the
same second, removed under it; nothing had been built, and it was started
again. Stamps now write a temporary file of their own (021008e, after the
release commit).

The final DEF of ``pqi`` is byte for byte that of the release 2.0 checkout,
and the ECO layout's final DEF and edit list are byte for byte those of the
working build (record "Release 2.1, the ECO on pqi").

The release 2.0 layout, ``pqi``
-------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 259 s
   PASS  drc          3 of 3 items passed, 2224 s
   PASS  rtl          7 of 7 items passed, 1660 s
           note: not a full proof: 796 of 40363 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1832 s
   SIGNOFF PASS pqi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the run equals that of release 2.0's whole run (setup
+52.6 ps, hold +11.1 ps, IR drop 0.779%, power 61.6 mW, mean insertion
``clk`` 453.2 and 276.2 ps at SS and FF), but the simulation's time. The
rtl check, now at sixteen times the usual budgets, proved all but 796 of
40,363 compare points (release 2.0's run: 1,507 rested on random cycles).
The own checks and their self-test passed as in release 2.0 (input hold
with ideal drivers +19.7 ps at ``ref_data[19]``, SLVT 12.52%).

The ECO, ``pqi_eco``
--------------------

.. code-block:: text

   PASS eco patch pqi: the edited layout equals the patched synthesis at 14379 points, every new cell on a spare master
   FAIL eco patch pqi: the edited layout differs from the patched synthesis at 1 points (u_recout.u_fifo.u_macro/wd_in[56]), ...
        (the bad edit list with one rewire dropped, which the proof must fail)
   eco supply: 74 spare cells needed (66 for the edit list, 8 hold buffers budgeted)
   eco supply: within 40 um the spares fall short by 42 cells; within 70 um by 20 cells

   Spares used: 66 (66 for the edit list, 0 hold buffers)
     by master  AND2x2 2, AOI21x1 11, INVx1 4, INVx2 4, NAND2x1 9, NOR2x1 8, OAI21x1 12, SDFHx1 8, XNOR2x1 8
     by cluster centre_0 16, centre_1 14, channel_b_0 5, csr_west 1, south_2 6, south_3 12, south_4 6, south_5 6
   Nets rerouted 94 in all (36 start nets changed, 58 added, 0 removed)

Largest distance from the FIFO's write-data pins 214.9 um
(``spare_centre_1_19``); from the middle of the connected cells 103.1 um
(``spare_south_2_27``). The worst paths through the used spares are those
of the working build's record: setup +37.1 ps at SS, hold +17.7 ps at FF.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 289 s       base_layers, pins, outline: 0 changes
   PASS  rtl          7 of 7 items passed, 1690 s
           note: not a full proof: 807 of 40354 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2446 s
   PASS  equiv        6 of 6 items passed, 2537 s      13029 of 13029 registers' next states proved
   PASS  drc          3 of 3 items passed, 2862 s
   SIGNOFF PASS pqi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_eco``
   * - setup slack, SS (TT, FF)
     - +52.6 ps (+180.8, +236.6)
     - +37.1 ps (+180.5, +236.3)
   * - hold slack, FF
     - +11.1 ps
     - +11.1 ps
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - n/a
     - 0, 0, 0, 0; 93
   * - IR drop, VDD and VSS
     - 0.779%, 0.740%
     - 0.779%, 0.740%
   * - mean insertion ``clk``, SS and FF
     - 453.2, 276.2 ps
     - 453.2, 276.2 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 467.6, 283.8 ps
     - 467.6, 283.8 ps
   * - power, workload at TT
     - 61.6 mW
     - 61.6 mW
   * - rtl compare points on random cycles
     - 796 of 40,363
     - 807 of 40,354
   * - coverage, design's bench
     - 99.7% lines, 98.2% branches
     - 99.7% lines, 98.3% branches
   * - mutants, design's bench (all runs)
     - 93.3% and 95.0% (96.7% and 95.0%)
     - 93.3% and 95.0% (96.7% and 95.0%)

Every figure of the ECO level's run equals that of the working build's run
(record "Release 2.1, the ECO on pqi"), but the simulation's time.

Before the ECO level's run, the patched bench passed its 17 runs and
failed the released RTL and both mutants for the expected reasons (``make
eco-sim-selftest``); the floorplan check with the list of used spares
passed 82 items and read revision 0x03 with bit 0 from a used spare, and
rejected the list short of ``spare_south_3_18`` and the read mux back on
the old tie's stub net; ``make eco-selftest`` caught all ten bad inputs.

Own checks on the ECO layout with its whole run's parasitics: scan shift
through all 16 chains (13,107 flip-flops, 975 cycles), clock-path slew
47.7 / 41.6 / 38.7 ps at SS / TT / FF in both modes, clock skew and the
port registers' spread, scan enable 138.9 / 99.9 / 82.4 ps, SLVT share
12.52%, input hold with ideal drivers +19.4 ps at ``ref_data[19]``: all
PASS, and ``make checks-selftest`` caught every bad input. ``make
eco-paths`` on the same parasitics, with the 66 used spares, gave setup
+37.1 ps at SS (``u_recout.write_high_q`` to ``spare_centre_1_2/D``) and
hold +17.7 ps at FF (``u_recout.high_word_q[60]`` to ``wd_in[60]``).

Views
-----

``make views views-selftest VIEWS_BUILD=build/pqi_record_sequence``
(12:09 to 12:10) wrote and read back every view of the ECO layout: the
LEF's 292 pins and its size 209.196 x 738.99 um equal release 1.1's, the
models match the block in both modes at SS, TT and FF (largest difference
1.16 ps), every port fits its budget at SS (tightest 52.4 ps), and the
self-test caught each of its five bad views. The insertion comparison of
both ECO models is in the record "Release 2.1, pqi_rev2".

Release run
-----------

``signoff run signoff/pqi_eco.toml --release -j 8 --out
build/signoff/pqi_eco-release`` started once ``make signoff`` had ended,
waited for the slot while the second outline's ECO run went, and ran from
12:16 to 13:03:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2382 s
           note: survivor 23 (all): .../rtl/pqi_pulse_edge.sv:17: u_blob.u_runs.g_list[0].u_list.rst_n stuck at 0 ...
           note: survivor 27 (all): .../rtl/pqi_csr.sv:340: bit 21 of a constant inverted in 'if (!rst_core_n) begin' ...
           note: survivor 91 (control): .../rtl/pqi_blob_runs.sv:284: u_blob.u_runs.joined_now[2] stuck at 0
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pqi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release only the design's own bench counts: 99.7% of lines and
98.3% of branches, and 93.3% of all mutants and 95.0% in control logic,
with the three survivors of release 2.0. Every other figure equals the
whole run's. The record check passed its 17 figures against
runs/signoff.csv, which the whole runs of the checkout had written with the
same content as the committed file (the checkout's git status stayed
clean).
