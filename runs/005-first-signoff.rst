First GDS and whole sign-off run
================================

With the macro spacing and the macro clock chains of run 004, the flow ran
from the netlist to GDS in about two minutes on eight threads. The global
route had no overflow (5.6% use), and detailed routing ended with no
violation. The router's repair on extracted wires kept setup at +61 ps and
hold at +13 ps. Sign-off's timing checks agreed closely:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, extracted
     - sign-off
   * - setup slack, SS (ps)
     - +60.8
     - +65.0
   * - hold slack, FF (ps)
     - +13.2
     - +13.1

Both modes passed slack at every corner, so the shift-mode repair after the
tree and the hold margin were enough. Port register skew passed the clocks
check. The whole run ended in SIGNOFF FAIL with 24 checks passed. Routing,
DRC, LVS, grid, slack, clocks and electrical passed. Four checks failed.

``structure`` listed 13 unread inputs and 2 constant outputs. These are the
AXI4-Lite address bits 1:0, the write data bits 31:24 and strobe 3 (no
register is wider than 24 bits), and bit 0 of both responses (only OKAY and
SLVERR are sent). They are now listed under ``[[allow]]`` with their reasons.

``ir`` failed on VSS:

.. code-block:: text

   fail drop/VSS: 3.1904 % (at most 3), 22.3 mV at u_blob.u_table.g_table[1].u_table.u_macro (139.296, 13.152)

The rest of the block stayed under 4.5 mV. The south band lies below the
first VSS source at y = 40 um, and the current of its five macros and the
blob logic flows up the M7 straps to it. We halved the M7 pitch to 5.4 um,
which doubles the vertical paths and the source points (run 006).

``gatesim`` failed every test on both netlists from random starts:

.. code-block:: text

   BENCH FAIL: record stream at cycle 2: rec_tvalid fell before rec_tready

At power-up the valid register and the reset synchronizer hold random
values, so ``rec_tvalid`` can be high until the synchronized reset arrives
two cycles later. The specification defines the port only from the cycle
after the synchronizer asserts, while the testbench checks the stream rule
from cycle 2. This is left to the testbench.

``rtl`` found 320 registers whose next state differs from the RTL, 312 of
them ``u_linebuf.lb_taps`` and 8 ``u_linebuf.mask_2``. The equivalence check
of the final netlist against the synthesized one passed, so the difference
is already in synthesis. This is left to synthesis.

Not checked: hold and setup of ``pqi_rev2``, which had not been routed yet.
