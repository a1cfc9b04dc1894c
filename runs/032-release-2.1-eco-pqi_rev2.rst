Release 2.1, the ECO on pqi_rev2
================================

The record sequence change goes into the release 2.0 layout of
``pqi_rev2`` on spare cells, judged by the level ``pqi_rev2_eco``. As for
``pqi`` (record "Release 2.1, the ECO on pqi"), these are working-build
runs on a base layout that is byte for byte the release 2.0 checkout's,
with the same commands and ``OUTLINE=pqi_rev2``, and ``make
views-insertion INSERTION_SUFFIX=_record_sequence`` after the views of
both ECO layouts. The edit list has the same 66 cells by master as
``pqi``'s.

The change in metal
-------------------

.. code-block:: text

   Spares used: 66 (66 for the edit list, 0 hold buffers)
     by master  AND2x2 2, AOI21x1 11, INVx1 3, INVx2 5, NAND2x1 9, NOR2x1 8, OAI21x1 12, SDFHx1 8, XNOR2x1 8
     by cluster centre_0 10, centre_1 14, centre_4 1, channel_b_0 16, south_2 6, south_3 6, south_4 7, south_5 6
   Nets rerouted 94 in all (36 start nets changed, 58 added, 0 removed)
   Router violations: 0 after the ECO's detailed route, 0 in the final check
   placement of the patch: 123 swaps, nets 6669.2 um before, 3852.7 um after

The flip-flops are spares of ``centre_0`` (``sequence_q[0]`` and
``loss_q``), ``centre_1`` (3), ``channel_b_0`` (2) and ``south_4``
(``sequence_q[2]``). Of the 65 spares of the counter and the selects, 6
lie within 40 um of the FIFO's write-data pins and 13 within 70 um; the
farthest, ``spare_centre_1_12``, is 214.7 um away, and the farthest from
the middle of the cells it connects to is ``spare_south_2_28`` at 101.9
um. The revision bit takes ``spare_centre_4_28`` (INVx2), 34.9 um from the
read mux, and the old TIELO stays on its stub net. No hold buffer was
needed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (start)
     - ECO
   * - setup at SS, func (ECO stage, router's extraction)
     - +40.2 ps
     - +41.0 ps
   * - hold at FF, func (ECO stage)
     - +13.6 ps
     - +13.6 ps
   * - setup at SS, hold at FF (sign-off's whole run)
     - +43.1 ps, +12.2 ps (release 2.0)
     - +42.9 ps, +12.2 ps (scan shift; +13.3 ps in mission mode)
   * - setup at TT and FF (sign-off)
     - +165.0, +225.2 ps
     - +164.9, +225.0 ps
   * - worst setup at SS through the used spares
     - none
     - +177.4 ps, ``u_recout.write_high_q`` to ``spare_centre_1_3/D``
   * - worst hold at FF through the used spares
     - none
     - +20.8 ps, ``u_recout.high_word_q[56]`` to ``wd_in[56]``; +25.8 ps
       from ``spare_south_4_7`` to ``wd_in[58]``

Here the counter's chain is not the block's worst path.

Sign-off
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed        base_layers, pins, outline: 0 changes
   PASS  equiv        6 of 6 items passed         13017 of 13017 registers' next states proved
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 799 of 40342 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed         lines 99.7%, branches 98.3% by the design's bench
   PASS  mutants      2 of 2 items passed         93.3% and 95.0% by the design's bench
   SIGNOFF PASS pqi_rev2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen counts 0 cells added, removed, moved and resized, and 93 nets
rerouted. The IR drop is 0.837% on VDD and 0.576% on VSS, the mean
insertion 456.4 and 277.2 ps for ``clk``, 462.1 and 279.9 ps for
``axil_clk`` at SS and FF, and power 61.7 mW.

The own checks on the ECO layout with the run's parasitics all pass: scan
shift through all 16 chains (13,107 flip-flops, 975 cycles), clock-path
slew 48.4 / 39.2 / 36.2 ps at SS / TT / FF in both modes, skew and
port-register spread, the scan-enable tree (151.5 ps at SS), SLVT share
14.36% of the functional cells, and input hold with ideal drivers (worst
+19.8 ps at ``scan_in[5]``). ``make checks-selftest`` catches every bad
input. The floorplan check with the list of used spares passes
85 items, reads revision 0x03 with bit 0 from a used spare, and rejects
both bad cases (a list short of ``spare_centre_0_14``, and the read mux
back on the old tie's stub net).

Views
-----

``make views`` of the ECO layout wrote and read back every view: the LEF
has the 292 pins and the size 187.920 x 738.990 um of release 1.1's, every
model matches the block, and every port fits at SS (tightest 20.3 ps at
``rec_tready``, 19.9 ps in release 2.0). ``make views-selftest`` catches
every bad view. Against release 2.0's model, ``rec_tvalid``'s arc at SS is
18.4 ps longer (751.7 ps, margin 83.1 ps), ``ref_ready``'s 12.7 ps, and
in shift mode the arc from ``rst_n`` 12.7 ps; every other arc moved by
0.6 ps or less. ``make views-insertion INSERTION_SUFFIX=_record_sequence``
passes at SS and FF, with both ECO models within 12.7 ps of each other
(``clk`` minimum at SS).

Open
----

- These are working-build runs; the release runs of 2.1 have not been made.
- As in ``pqi``, the patch takes the core reset from the root of its tree:
  the reset's OR2x6 (``_1122_``) drives 10 loads and 40.0 fF instead of 2
  and 22.1 fF. On the whole runs' parasitics ``rec_tvalid`` does not
  arrive later here (780.6 ps against 789.8 ps on an earlier whole run of
  the same base layout), but the model's arc is 18.4 ps longer.
