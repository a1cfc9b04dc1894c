Release 2.1, the ECO on pqi
===========================

The record sequence change (eco/record_sequence/) goes into the release 2.0
layout of ``pqi`` on spare cells, judged by the level ``pqi_eco``. These
runs are in the working build of the commit that the README names, whose
base layout of ``pqi`` is byte for byte the final DEF of the release 2.0
checkout; they are not the release runs of 2.1, which need a clean
checkout:

.. code-block:: text

   make eco-sources eco-sim eco-fourstate eco-sim-selftest eco-equiv ECO_NAME=record_sequence
   make eco-patch eco-patch-check eco-supply eco-layout ECO_NAME=record_sequence OUTLINE=pqi
   make eco-check-floorplan eco-check-floorplan-case eco-selftest eco-picture ECO_NAME=record_sequence OUTLINE=pqi
   signoff run signoff/pqi_eco.toml -j 8 --record --out build/signoff/pqi_eco-full
   make checks checks-selftest CHECK_DEF=build/pqi_record_sequence/final/pqi.def \
     CHECK_DIR=build/checks/pqi_eco CHECK_SPEF_DIR=build/signoff/pqi_eco-full/parasitics
   make eco-paths (the same settings, ECO_PATH_CELLS the used spares)
   make views views-selftest VIEWS_BUILD=build/pqi_record_sequence

``make signoff-eco`` runs the same steps in one target, and ``make
signoff`` ends with it. Here they ran one by one, so that the sign-off run
of ``pqi_rev2_eco`` could go beside the own checks of this one.

The change in metal
-------------------

.. code-block:: text

   Spares used: 66 (66 for the edit list, 0 hold buffers)
     by master  AND2x2 2, AOI21x1 11, INVx1 4, INVx2 4, NAND2x1 9, NOR2x1 8, OAI21x1 12, SDFHx1 8, XNOR2x1 8
     by cluster centre_0 16, centre_1 14, channel_b_0 5, csr_west 1, south_2 6, south_3 12, south_4 6, south_5 6
   Nets rerouted 94 in all (36 start nets changed, 58 added, 0 removed)
   Router violations: 0 after the ECO's detailed route, 0 in the final check
   placement of the patch: 104 swaps, nets 6042.7 um before, 3857.9 um after

The eight flip-flops of the counter and the flag are spares of
``south_3`` (``sequence_q[0]`` and ``loss_q``), ``centre_0`` (2),
``centre_1`` (3) and ``channel_b_0`` (1).
Of the 65 spares of the counter and the selects, 6 lie within 40 um of the
FIFO's write-data pins and 12 within 70 um; the farthest,
``spare_centre_1_19``, is 214.9 um away, and the farthest from the middle
of the cells it connects to is ``spare_south_2_27`` at 103.1 um. The
revision bit takes ``spare_csr_west_32`` (INVx2) on its cluster's
tie-low, and the old TIELO keeps its place on the stub net
``u_csr.u_revision.g_bit[0].g_zero.u_tie_stub``. The hold repair found
nothing under its margin in either mode, so none of the eight buffers of
the plan's budget was taken.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (start)
     - ECO
   * - setup at SS, func (ECO stage, router's extraction)
     - +49.6 ps
     - +41.2 ps
   * - hold at FF, func (ECO stage)
     - +11.9 ps
     - +11.9 ps
   * - setup at SS, hold at FF (sign-off's whole run)
     - +52.6 ps, +11.1 ps (release 2.0)
     - +37.1 ps, +11.1 ps
   * - setup at TT and FF (sign-off)
     - +180.8, +236.6 ps
     - +180.5, +236.3 ps
   * - worst setup at SS through the used spares
     - none
     - +37.1 ps, ``u_recout.write_high_q`` to ``spare_centre_1_2/D``
       (``sequence_q``)
   * - worst hold at FF through the used spares
     - none
     - +17.7 ps, ``u_recout.high_word_q[60]`` to ``wd_in[60]``; +20.9 ps
       from the LOSS flop (``spare_south_3_6``) to ``wd_in[63]``

The worst setup path of the block is now the counter's carry chain, 15.5
ps short of release 2.0's worst. Hold at the macro's write-data pins keeps
17.7 ps over its 50 ps: the old select's cone stays on each pin (the
change adds only the difference), and the new select adds an OAI21 or
AOI21 and an inverter before the pin.

Sign-off
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed        base_layers, pins, outline: 0 changes
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed         13029 of 13029 registers' next states proved
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 807 of 40354 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed         lines 99.7%, branches 98.3% by the design's bench
   PASS  mutants      2 of 2 items passed         93.3% and 95.0% by the design's bench
   SIGNOFF PASS pqi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen counts 0 cells added, removed, moved and resized, and 93 nets
rerouted. The IR drop is 0.779% on VDD and 0.740% on VSS, and the mean
insertion 453.2 and 276.2 ps for ``clk``, 467.6 and 283.8 ps for
``axil_clk`` at SS and FF, the same as release 2.0's, since the spare
flip-flops were on the trees before. Power is 61.6 mW.

The own checks on the ECO layout with the run's parasitics all pass: scan
shift through all 16 chains (13,107 flip-flops, the used spares among
them, 975 cycles), clock-path slew 47.7 / 41.6 / 38.7 ps at SS / TT / FF in
both modes, skew and port-register spread, the scan-enable tree, SLVT share
12.52% of the functional cells, and input hold with ideal drivers (worst
+19.4 ps at ``ref_data[19]``). ``make checks-selftest`` catches every bad
input. The floorplan check with the list of used spares passes 82 items,
reads revision 0x03 with bit 0 from a used spare, and rejects both bad
cases (a list short of ``spare_south_3_18``, and the read mux back on the
old tie's stub net). ``make eco-selftest`` catches all ten bad inputs.

Views
-----

``make views`` of the ECO layout wrote and read back every view: the LEF
has the 292 pins and the size 209.196 x 738.990 um of release 1.1's, every
model matches the block in both modes at SS, TT and FF, and every port fits
its budget at SS (tightest 52.4 ps at ``rec_tready``, as in release 2.0).
``make views-selftest`` catches every bad view. Against release 2.0's
model, two output arcs at SS are longer: ``rec_tvalid`` by 52.9 ps (753.7
ps, margin 79.6 ps) and ``ref_ready`` by 29.8 ps, and in shift mode the
arc from ``rst_n`` by 48.2 ps. Every other arc moved by 0.5 ps or less.
All three go through the core reset. A path report on the whole runs'
parasitics at SS shows why: the reset's OR2x4 (``_1122_``) now drives 10
loads and 42.1 fF instead of 2 loads and 3.5 fF, because the patch takes
the reset for the counter's eight reset gates from that net, ahead of its
buffers, and its delay rose from 37.2 to 62.0 ps, with the slews behind
it. ``rec_tvalid`` arrives 102.3 ps later there (778.9 ps) and keeps 145.3
ps of slack. ``make views-insertion
INSERTION_SUFFIX=_record_sequence`` holds both ECO models within the
insertion contract (SS: ``clk`` 12.7 ps apart at the minimum, 1.7 ps at
the maximum).

What failed on the way
----------------------

- The first whole run of this level ended in SIGNOFF FAIL on equiv alone
  (28 passed): the patched synthesis had dropped ``high_word_q[63:56]``,
  which stay in the layout, and the check paired the LOSS flag with
  ``u_recout.high_word_q[62]``. The change's synthesis now keeps them
  (eco/record_sequence/kept_registers.txt), and the layout ran again on
  the new list.
- The first layout runs missed setup (record "The record sequence change,
  mapped before layout").

Open
----

- These are working-build runs. The release runs of 2.1 from a clean
  checkout have not been made.
- The patch takes the core reset from the root of its tree, which costs
  ``rec_tvalid`` 102 ps. A change that reuses a reset or enable net
  should take it from a buffer near its loads; the engine does not do that
  yet.
