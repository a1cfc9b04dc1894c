Clock-path slew, the scan-enable tree and the test pins
=======================================================

Run 008 passed every check of the sign-off command, but two slew problems
were left. Our own clock-path check found one clock buffer input at 63.9 ps
at SS against the 60 ps limit of the constraints, and the second outline's
scan-enable tree had 174 pins over the 0.32 ns slew limit (record "M7 pitch and the scan-enable
tree"). While
mending them, a third turned up: the ``test_mode`` nets to the clock gates.
This record covers the three fixes. The layout after them was built from the
flow of commit 480f935 and checked by a whole sign-off run
(``build/signoff/pqi-w1``) and ``make clock-slew clock-skew scan-enable`` on
that run's parasitics.

Clock-path slew
---------------

The slow pin was ``clkbuf_leaf_0_u_linebuf__2071_/A``, on the net from the
root buffer behind the read gate of line-buffer slot 6 to its four leaf
buffers. The net runs 137 um up and down on M7 (2.16 kOhm, 25 fF), and the
far leaf sits 74 um from the root. It was not alone: every clock pin above
55 ps was the input of an inner tree cell or macro buffer 40 to 95 um from
its driver.

.. code-block:: text

   pin                                   slew_ps  from                           distance
   clkbuf_leaf_0_u_linebuf__2071_/A         63.9  clkbuf_0_u_linebuf__2071_      73.7 um
   clkbuf_leaf_1_u_linebuf__2071_/A         58.4  clkbuf_0_u_linebuf__2071_      39.4 um
   clkbuf_leaf_182_clk/A                    57.8  clkbuf_9_9__f_clk              49.8 um
   macro_clock_buffer_4_0/A                 55.8  clkbuf_8_4__f_clk              68.9 um
   clkbuf_7_2_0_clk/A                       55.0  clkbuf_leaf_2_clk              94.7 um

The tree builder aims its leaves at the clock-path limit (46.2 ps at the
registers, LPN-0154) but not its inner nets, so the cause lies in the tree
build and not in the gate's place. The tree is now built with no wire longer
than 50 um between two of its cells. On the same placement, that alone took
the worst pin from 57.9 to 50.6 ps at SS.

The test pins
-------------

The first layout with the bounded tree failed sign-off's electrical check
on the ``test_mode`` nets: a chain of small inverters that placement had
built, each driving up to 190 um to the clock gates' test enables.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst max_cap13492/A 0.3971 ns (at most 0.32), rebuffer324/A 0.3374 ns (at most 0.32)
   fail slew/shift/SS: 3 pins over; worst max_cap13492/A 0.3971 ns (at most 0.32), rebuffer324/A 0.3374 ns (at most 0.32)

The mission-mode constraints hold ``test_mode`` and ``scan_en`` constant,
and repair leaves constant nets alone, while sign-off checks their slew in
every mode. A margin of 20% on slew and load did not change these nets. The
repair after placement now sees both pins switching: it found 205 slew
violations where it had found 23, and the electrical check passed.

The scan-enable tree
--------------------

Run 006 found the cause: the tree's leaf groups were drawn when the chains
were stitched, after the first global placement, and the second global
placement pulled their flip-flops apart. The tree is now taken down and
drawn again from the flip-flops' places after the last global placement,
ahead of repair, in both outlines, and its nets carry no dont_touch. The
figures below come from ``make scan-enable``. The ``pqi_rev2`` figures
before the fix were measured at SS only, on the layout of that record with its
run's parasitics, before it was rebuilt.

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - worst slew (ps)
     - widest net (um, half perimeter)
     - largest load (fF)
   * - ``pqi_rev2``, before
     - SS
     - 750.7
     - 773.5 (a leaf net, 24 flops)
     - 113.5
   * - ``pqi``, after
     - SS
     - 176.8
     - 229.3 (a trunk net), widest leaf 111.3
     - 50.0
   * - ``pqi``, after
     - TT
     - 121.1
     - 229.3
     - 50.7
   * - ``pqi``, after
     - FF
     - 93.4
     - 229.3
     - 51.8

The figures are the same in both modes, because the tree carries no clock
and its slews do not depend on the mode. The second outline's figures after
the fix are in the record "Release 1.0, pqi_rev2".

Results
-------

.. list-table:: Own clock-path slew check, worst pin, both modes (ps)
   :header-rows: 1

   * - layout
     - SS
     - TT
     - FF
   * - commit 5221045
     - 63.9
     - 54.7
     - 52.2
   * - bounded tree, before the test-pin fix
     - 54.4
     - 38.5
     - 35.2
   * - after all three fixes
     - 44.6
     - 36.4
     - 33.4

Setup slack went from +39.1 to +45.9 ps at SS and hold slack from +12.8 to
+13.6 ps at FF. The layout between the two fixes read +30.4 ps at SS, so
part of the gain is the placement's draw and not the fixes. Routing stayed
clean. The whole sign-off run on the final layout is in the record "Release
1.0, pqi".

Worst paths
-----------

From ``python3 scripts/worst_paths.py build/signoff/pqi-w1``:

.. code-block:: text

   slack (ps)  mode   group  start point                                   end point
   45.9        func   clk    u_vfilter.kernel[134]                         u_vfilter.g_channel[2].u_fir.g_mult[1].u_mult.low_product[18]
   46.0        func   clk    u_hfilter.window_sol[3]                       u_hfilter.g_channel[2].u_fir.folded[1][14]
   47.2        func   clk    u_hfilter.g_channel[0].u_fir.result[0]        u_score.g_channel[0].u_square.low_product[20]
   55.7        func   clk    rec_tready                                    u_recout.rec_tdata[25]
   56.0        func   clk    u_hfilter.g_channel[0].u_fir.g_mult[2]...     ...u_mult.product[27]

   13.6        func   clk    u_score.valid_pipe[2]                         u_score.valid_pipe[3]
   13.6        shift  clk    u_score.valid_pipe[2]                         u_score.valid_pipe[3]
   13.9        func   clk    u_score.col_pipe[0][5]                        u_score.sol_pipe[2]
   13.9        shift  clk    u_score.col_pipe[0][5]                        u_score.sol_pipe[2]
   14.2        func   clk    u_blob.u_labels.reached_q[93]                 u_blob.u_labels.absorbed_now_q[102]

The worst setup path runs from an active kernel weight into the first
partial product of a filter multiplier. The weight changes only at the frame
start that takes a commit, so the next step would be a two-cycle path with
its proof, or moving the split of the multiplier by a few bits. The hold
paths sit at the repair margin of 15 ps less what routing took, and need
nothing.
