Clock tree
==========

The flow now times two corners (SS for setup, FF for hold). Placement was
run again with both, and reached WNS +75.8 ps, TNS 0, against +69.5 ps with
SS alone. The tree is built at SS with a skew limit of 30 ps. It came out at
357 to 372 ps of latency for ``clk`` (12,542 sinks, 629 buffers, slew at the
registers 46 ps) and 337 to 342 ps for ``axil_clk`` (391 sinks), so the two
trees that meet at the crossing paths are within about 30 ps of each other.

The 21 macros are taken off the clock before the tree is built. In the first
run each was then connected to the nearest leaf net that reaches ``clk``
through buffers alone. That went badly for the line buffer. The leaves in
its channels are almost all behind the read gates, and the nearest free leaf
of slot 7 lay 136 to 158 um away:

.. code-block:: text

   post cts: u_linebuf.g_bank\[1\].g_slot\[7\].u_sram.u_macro on clknet_leaf_148_clk, 158.2 um from its driver
    711.13 source latency u_linebuf.g_bank[1].g_slot[7].u_sram.u_macro/clk ^
   -331.86 target latency u_linebuf.g_bank[1].g_slot[7].read_register[8]$_DFF_P_/CLK ^
   [INFO RSZ-0032] Inserted 10361 hold buffers.

A macro clocked 340 ps late needs that much hold on every input, and the
repair then padded the shared read address, which is also one of the
longest setup paths (``u_input.in_valid`` to ``addr_in``, -25.3 ps after
repair).

We now give each macro a chain of buffers of its own. The first buffer sits
at the load of a tree net nearest the macro, so the tree itself carries no
long branch, and one more buffer follows for every 40 um of the way to the
clock pin. The tree net is the one whose arrival plus the chain's estimated
delay lands nearest the registers' mean arrival. With BUFx4f the macros came
out at 359 to 441 ps against a mean of 382 ps, and the tree step needed
5,777 hold buffers, mostly for the 15 ps hold margin on scan and macro
inputs.

.. list-table::
   :header-rows: 1

   * - macro clocks
     - macro arrival (ps)
     - WNS after the tree (ps)
     - hold buffers at the tree
   * - nearest free leaf
     - 380 to 711
     - -25.3
     - 10,361
   * - one buffer at the macro pin
     - 396 to 559
     - +28.6
     - not kept
   * - buffer chain from a chosen tree net
     - 359 to 441
     - +25.9
     - 5,777

The scan-shift pass after the tree found 18 endpoints short of the margin,
the worst at ``u_rst_axil.stage1`` (-26.4 ps, the reset pin that the shift
mode times as a plain input), and added 134 buffers.

Not checked here: routed timing and the clock slew at the macro pins, which
run 004 found too slow with BUFx4f.
