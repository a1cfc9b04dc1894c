The record sequence number
==========================

This is the functional change of release 2.1, made in metal alone on the
release 2.0 layouts. Bits 63:56 of a record's beat 1, which read zero up to
revision 2, now carry a sequence number and a loss flag, so that a collector
can tell when records were dropped at a full record FIFO. The ID becomes
0x5051_4903 (revision 3).

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 1
     - 62:56
     - SEQUENCE: blobs reported before this one since the end of ``rst_n``,
       modulo 128, the dropped ones included
   * - 1
     - 63
     - LOSS: a reported blob was dropped since the previous record was
       written

The counter and the flag sit at the FIFO's write port in ``pqi_recout``
(``sequence_q``, ``loss_q``, eight flip-flops on ``clk``). They count the
beat-1 write and the registered FIFO_OVERFLOW event, and the write of beat 1
takes them through a select on the macro's write-data pins 63:56. The
specification and the interface description give the function beside
revision 2.

The patches apply to copies under build/eco/record_sequence/src, which
``make eco-sources ECO_NAME=record_sequence`` builds. The patched model only
raises the ID and writes the new ``sequence`` case. It keeps bits 63:56 of
its records at zero, and the testbench leaves them out of the set compare and
checks them along the stream instead. ``make eco-sim`` runs the release's
runs and ``sequence`` on the copies, and ``make eco-fourstate`` the ``gaps``
run from power-up in four states. In the design's bench, ``sequence``
takes the place of the second random seed, which moves to the extra bench of
the levels ``pqi_eco`` and ``pqi_rev2_eco``, because the sign-off bench
holds twelve runs at most.

``make eco-sim-selftest ECO_NAME=record_sequence`` runs ``sequence`` with
the patched testbench on three wrong designs, and each must fail for its own
reason:

.. list-table::
   :header-rows: 1

   * - case
     - design
     - expected failure
   * - ``released``
     - the released RTL
     - a record without LOSS that does not follow its predecessor
   * - ``drops_unseen``
     - the patched RTL with ``mutant_drops_unseen.patch``, whose record
       output never sees a drop
     - no record with LOSS after the 128 drops
   * - ``drop_decided``
     - the patched RTL with ``mutant_drop_decided.patch``, which takes the
       drop in the cycle it is decided
     - the assertion ``write_and_drop_apart`` in ``pqi_recout``
