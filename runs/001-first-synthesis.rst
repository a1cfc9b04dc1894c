First synthesis and the kernel length
=====================================

The first synthesis of the whole RTL (``make synth`` at commit e614d74,
9 taps) gave 56,076 cells and 21 macros, with 12,932 registers and 8.2% SLVT.
The cell area is 8,309 um2, against about 6,800 um2 that the plan assumed.

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - cells
   * - ``u_blob``
     - 16,243
   * - ``u_hfilter``
     - 13,031
   * - ``u_vfilter``
     - 10,466
   * - ``u_score``
     - 4,710
   * - ``u_input``
     - 3,708
   * - ``u_linebuf``
     - 3,506
   * - ``u_csr``
     - 3,325
   * - ``u_recout``
     - 1,044
   * - top and synchronizers
     - 43

The same RTL with ``KERNEL_TAPS = 7`` (a scratch copy, same script) gave
50,270 cells, 17 macros and 7,443 um2. The specification asks for about
52,000 cells and 21 macros. Seven taps is 3% under on cells but four macros
short; nine taps is 8% over on cells and exact on macros. We keep nine taps,
because the macro count is fixed by the line buffer's rows and the filter
keeps its planned response. Both counts lie far below the sign-off ceiling of
104,000 cells.

Synthesis estimated the worst slack at -97 ps with ideal clocks and wires by
fan-out, on the first multiplier stage of the vertical filter (kernel copy
register into a chain of about 20 full adders). Placement with repair met it
(run 002), so the RTL was left as it is.

The ``blob`` extractor is the largest unit because the alias table and the
per-label state vectors are flip-flops (about 3,700 registers), which the
one-cycle merge needs.
