Equivalence proved in full
==========================

Sign-off has two equivalence checks. ``equiv`` proves the final netlist
equal to ``files.synth`` and fails on any point it leaves undecided.
``rtl`` compares the final netlist with the RTL, and a point whose proof
runs out of time rests on 64 random runs of 20,000 cycles, with a note. In
the whole runs of release 2.0 that note named 1,507 of 40,363 compare
points for ``pqi`` and 1,503 of 40,348 for ``pqi_rev2``. This record is
about those points, in all four levels of release 2.1.

Counts
------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - patience
     - points on random cycles (rtl)
     - equiv
   * - ``pqi``
     - whole run of release 2.0 (clean checkout of 5cc7d07)
     - 1
     - 1,507 of 40,363
     - every point proved
   * - ``pqi``
     - ``--only rtl``, working build (the same layout)
     - 16
     - 796 of 40,363
     - not run
   * - ``pqi_rev2``
     - whole run of release 2.0
     - 1
     - 1,503 of 40,348
     - every point proved
   * - ``pqi_rev2``
     - ``--only rtl``, working build
     - 16
     - 789 of 40,348
     - not run
   * - ``pqi_eco``
     - first whole run, working build
     - 4
     - 1,521 of 40,354
     - failed (see below)
   * - ``pqi_eco``
     - whole run, working build
     - 16
     - 807 of 40,354
     - every point proved
   * - ``pqi_rev2_eco``
     - whole run, working build
     - 16
     - 799 of 40,342
     - every point proved

A run of ``rtl`` alone at sixteen times the budgets had left 796 points
for ``pqi``, where the frame mark trial had left 784 at four times in a run
of five groups, and the first whole run of ``pqi_eco`` at four times left
1,521. The budgets bound the time each proof may take, and a whole run
loads the machine with every other check, so what a given patience proves
depends on the load. All four levels now run at sixteen times; a whole run
took no longer for it (the rtl check ended at 1,424 s in ``pqi_eco``'s).

The points that stay are, in ``pqi_eco``:

.. list-table::
   :header-rows: 1

   * - registers
     - points
     - cause
   * - partial products and sums of the FIR taps in ``u_hfilter`` and
       ``u_vfilter`` (``u_mult.high_product``, ``low_product``,
       ``product``, ``group_sum``), and of the squares and weights in
       ``u_score`` (``u_square``, ``u_weight``)
     - 791
     - Synthesis builds each signed multiplier (``pqi_mult``) and its adder
       tree in another form than the RTL's operators, and SAT on such
       miters does not finish within the check's conflict budget
       (``-C 3000`` in its script), which patience does not raise.
   * - ``u_blob.u_table.push_record[127:120]`` and
       ``u_recout.high_word_q[63:56]``
     - 16
     - The registers of the old zero byte, kept in the layout and read by
       nothing that the patched RTL reads (record "Release 2.1, the ECO on
       pqi"). Their next states are not told apart by the proof.

No other register is left. Every output, clock, reset and macro input is
proved in all four levels.

The other proofs
----------------

The equivalence tool covers what ``rtl`` leaves (tools/, section
Equivalence check):

.. code-block:: text

   make equiv NETLIST=build/pqi/final/pqi.v EQUIV_DIR=build/pqi/equiv/final_pqi            EQUIVALENT (exit 0), 18 s
   make equiv NETLIST=build/pqi_rev2/final/pqi_rev2.v EQUIV_DIR=build/pqi_rev2/equiv/final  EQUIVALENT (exit 0)
   make eco-equiv ECO_NAME=record_sequence    (the change's synthesis against its patched RTL)  EQUIVALENT (exit 0)

Both final netlists of release 2.0, which are the base layouts of release
2.1, are proved equal to the RTL at every register, with ``scan_en`` and
``test_mode`` held at 0. For the ECO layouts the proof goes in two steps:
``make eco-equiv`` proves the change's synthesis equal to its patched RTL,
and sign-off's ``equiv`` proves each ECO netlist equal to that synthesis at
every register (13,029 of 13,029 in ``pqi_eco``).

The direct proof of an ECO netlist against the patched RTL ended without an
answer: with the release synthesis's hints or the change's, no relation
between the registers was found, and with ``rst_n`` and ``axil_rst_n``
named as resets for eight cycles the search used up its budget after 745
s. We left it at that, since the two steps above cover it.

What failed on the way
----------------------

The first whole run of ``pqi_eco`` failed ``equiv`` on one register and one
macro input: the patched synthesis had dropped ``high_word_q[63:56]``, which
the layout keeps, and the check paired the LOSS flag with
``u_recout.high_word_q[62]``, a register that holds 0 from reset as the flag
mostly does. The change's synthesis now keeps those registers, and equiv
proves every point.

Open
----

- The 791 multiplier points are proved only by the equivalence tool's run
  against the release 2.0 netlists and, for the ECO levels, through the
  change's synthesis. Sign-off's rtl check still rests them on random
  cycles.
- Every proof holds ``scan_en`` low; the chains are covered by the scan
  shift simulation.
