The ECO engine on an empty change
=================================

Since the record sequence change went into the RTL as revision 4 (commit
0fc8a81), the project holds no change for the ECO engine to run on, and its
self-tests had run inside that change. We gave the engine a change of its
own, ``identity`` (eco/identity/): metal mode, no patches and no revision
claimed. Its synthesis of the unchanged copies is byte for byte the
release's, so the engine must find no differing point, write an empty edit
list and leave the layout of ``pqi`` as it was. ``make eco-engine-check``
runs the checks in one target, and ``make signoff`` of ``pqi`` now calls it.

The start is the working build's ``make gds NUM_CORES=4`` of commit
adbfbdf (200 s from synthesis to GDS, setup +36.9 ps at SS and hold +14.0
ps at FF on the router's extraction, 0 router violations).

What the engine needed
----------------------

A change of revision ties alone handed the metal mapping a patch with no
output, and yosys-abc stopped on it with an assertion (a trial revision
0x05 on the same layout). An empty change takes the same path in the code.
It now gets an empty list after the comparison at every point, and a
tie-only patch skips the mapping. With the fix the trial took one spare
INVx2 of ``csr_west`` on its tie-low.

The layout report had no rule for an empty list. It now fails when an
empty list leaves any cell added, removed, moved or resized, any fill or net
changed, or any spare used. The proof's self-test dropped the first rewire,
which an empty list does not have, so its bad copy now ties
``u_csr.u_slave.pin_wdata[10]$_DFF_P_/D`` low and the proof must name that
point. The last proof of ``eco-patch-check`` ran through ``tee``, so it
passed whatever the proof said: on the bad list that pipe exited 0, and the
form that keeps the proof's status exits 1.

The floorplan check's bad cases leave the first used spare off the list and
put the read mux back on the old revision tie's stub net, so both need a
change that took spares. A third case now lists a free inverter spare as the
tie of revision bit 0, which the check must fail on that spare and on the
revision, and it runs for every change.

Results
-------

.. code-block:: text

   eco patch pqi: every one of 14363 points equals the layout's and no register is added, so the edit list is empty
   FAIL eco patch pqi: the edited layout differs from the patched synthesis at 1 points (u_csr.u_slave.pin_wdata[10]$_DFF_P_/D), 0 added registers missing
   PASS eco patch pqi: the edited layout equals the patched synthesis at 14363 points, every new cell on a spare master
   eco spares: 0 spares used, 0 nets touched
   eco compare: cells added 0, removed 0, resized 0, moved 0; fill added 0, removed 0; nets rerouted 0, added 0, removed 0
   Wall time (s): 1_edit 8, 2_route 6, 3_hold_func 10, 4_hold_shift 9, final report 9, GDS 14, 56 in all
   ECO pqi: PASS
   eco selftest not_frozen: fails as it should
     ECO pqi: FAIL: the edit list is empty, but the layout changed: 1 nets rerouted
   FAIL spares/csr_west: spare_csr_west_29 is on the list of used spares for u_csr.u_revision.g_bit[0].g_one.u_tie, but it is still free
   eco engine check: every step passed on identity

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - identity
   * - setup at SS, func (router's extraction)
     - +36.9 ps
     - +36.9 ps
   * - hold at FF, func
     - +14.0 ps
     - +14.0 ps
   * - shift, setup at SS and hold at FF
     - +3,299.5 ps, +14.0 ps
     - +3,299.5 ps, +14.0 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted, spares used
     -
     - 0, 0
   * - router violations (final check)
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - check
     - identity
     - trial revision 0x05
   * - ``eco-patch-check``
     - pass, bad copy fails at the planted point
     - pass, bad copy fails at the planted point
   * - ``eco-layout``
     - pass, frozen
     - pass, 1 spare, 2 nets rerouted
   * - ``eco-selftest``
     - 11 of 11 bad inputs caught
     - 11 of 11 bad inputs caught
   * - ``eco-check-floorplan``
     - 82 passed, revision 0x04
     - 82 passed
   * - ``eco-check-floorplan-case``
     - claim rejected; short and old tie not run
     - claim, short and old tie rejected
   * - ``eco-engine-check``
     - pass, 374 s from an empty ECO build
     - fails, no empty edit list (211 s)

``make eco-sim-selftest ECO_NAME=identity`` fails at once, because the
change names no ``ECO_SELFTEST_RUN`` and no wrong design of its own, so it
stays for real changes and ``eco-engine-check`` leaves it out.

Open
----

- The trial revision change was a local run and is not kept, and the
  dropped-rewire branch of the proof's self-test, which a real change with
  rewires takes, did not run.
- ``make eco-sim`` on the identity copies and a whole ``make signoff`` with
  the new step were not run. The engine was run on ``pqi`` alone.
- The first two synthesis runs of this work (``make gds`` and the release
  synthesis that the new thread setting started again) ran at eight
  threads, before ``SYNTH_THREADS`` was given on the command line.
