The identity change
===================

This change leaves the design as it is. It has no patches, so its copies
under build/eco/identity/src equal rtl/, tb/, model/ and tests/cases/, and
it claims no revision. Its change.mk sets ``ECO_MODE = metal``, the mode of
a late change on the spare cells.

We keep it for the ECO engine, whose checks need a change to run on the
current layout of ``pqi`` while no real change is open. ``make
eco-engine-check`` runs them, and ``make signoff`` calls it for ``pqi``.
On this change the targets must do the following:

.. list-table::
   :header-rows: 1

   * - target
     - what must happen
   * - ``eco-patch``
     - every point of the layout equals the change's synthesis, and the
       edit list is empty
   * - ``eco-patch-check``
     - the proof passes the empty list and fails on a copy that ties
       ``u_csr.u_slave.pin_wdata[10]$_DFF_P_/D`` low, at that point
   * - ``eco-layout``
     - no spare is taken and no net is routed again, and the report fails
       on any cell added, removed, moved or resized
   * - ``eco-selftest``
     - every bad input of the stage is caught, the late timing case and an
       empty list with one rerouted net among them
   * - ``eco-check-floorplan``
     - the layout passes with the empty list of used spares and reads the
       release's revision
   * - ``eco-check-floorplan-case``
     - a list that names a free inverter spare as the tie of revision bit 0
       fails on that spare and on the revision

The floorplan check's other bad cases need spares that a change took (a
list short of its first spare, and the read mux back on the old revision
tie's stub net), so they do not run for this change. ``make
eco-sim-selftest`` needs a run of the change's own and wrong designs of it,
and fails here because change.mk names no ``ECO_SELFTEST_RUN``. It stays
for real changes.
