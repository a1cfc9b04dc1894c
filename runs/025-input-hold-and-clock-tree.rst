Input hold for an ideal driver, and the clock tree of the new netlist
=====================================================================

Releases 1.1 and 1.2 asked the chip to drive every input through at least
a BUFx2, because some inputs missed hold at FF with an ideal driver. The
layout of release 2.0 repairs hold for an ideal driver instead, and on the
way the new netlist needed two changes to the clock tree step. The runs
below were made in the working build between commits 8a6c162 and f4b1bc4;
the release's own figures are in the release records.

Input hold
----------

The sign-off constraints keep a BUFx2 on every input. The layout now reads
constraints/pqi_layout_func.sdc, which sets ``ideal_hold_drivers`` before
the mission-mode constraints, so that the data inputs have the BUFx2 for
setup only and every hold repair of the flow sees an ideal driver. The clock
ports keep their driver, so the insertion padding and the port budgets are
as before. ``make input-hold`` became a check: it fails when any timed input
misses hold at FF with no driver, and ``make checks`` runs it.

.. list-table:: Worst input hold at FF with ideal drivers, sign-off parasitics
   :header-rows: 1

   * - layout
     - ``pqi``
     - ``pqi_rev2``
   * - release 1.1 (the check's bad input)
     - -2.8 ps (``ref_data[29]``)
     - -3.1 ps (``cam_sof``)
   * - release 1.2
     - -2.2 ps (``ref_data[29]``)
     - -3.6 ps (``cam_sof``)
   * - new netlist, no spares, hold repaired with ideal drivers
     - +20.7 ps (``ref_data[22]``)
     - not built
   * - with spares, whole run of the working build
     - +21.6 ps (``ref_data[12]``)
     - +21.7 ps (``axil_araddr[7]``)

The first row is the check failing on release 1.1's layout as it should.
Its self-test moves ``cam_valid`` 100 ps early. At 40 ps the session printed
FAIL at -5.1 ps but exited 0, and the self-test counted that as a pass, so
the script now exits non-zero on a miss as well.

Tree bound
----------

The first tree of the new netlist stopped the tree step:

.. code-block:: text

   [INFO CTS-0901]  Latency 495.7 - 508.9 ps, skew 13.1 ps, largest slew at a register 46.0 ps, wire 23431 um
   Error: cts.tcl, 90 post cts: clk arrives at 526.6 ps unpadded, over the target of 520 ps

Release 1.1's netlist, placed with the same scripts, gave 398.2 to 414.4 ps.
The same placement of the new netlist with no bound on skew gave 409.3 to
435.5 ps with 26.2 ps of skew, and so did a bound of 45 ps. The bound of
30 ps had made the tree builder delay the whole ``clk`` tree by about 90 ps
to balance it. The bound is now 45 ps. The port registers' spread, which
the bound protects (46 ps from the mean), came to 10.6 ps (``pqi``) and
8.6 ps (``pqi_rev2``) in the whole runs below.

Macro clock chains
------------------

With the spares and the new bound, ``make views-insertion`` failed on the
latest ``clk`` path of the two outlines' SS models, 481.6 and 498.1 ps
(16.5 ps apart, 15 ps allowed). The late sink was a macro of ``pqi_rev2``,
not a register: the north-east line-buffer macro had been fed from a leaf at
484 ps over two buffers, came 87 ps late on the placement estimate, and read
507.3 ps in the whole run against the registers' 455.8 ps. The trim after
the chains can only delay a macro. flow/post_cts.tcl now builds each chain,
times it, and tries the next candidate tree net when the macro would come
more than 10 ps late. That macro then took five buffers from a net at
330 ps (495.4 ps for 491.7 ps), and the models agree within 12.7 ps (SS
``clk`` min) and 1.7 ps (SS ``clk`` max).

Whole runs of the working build
-------------------------------

Both outlines with spares, the input-hold repair and the 45 ps bound, before
the macro chain change, gave SIGNOFF PASS in whole runs (28 passed each).
Every own check and its self-test passed on ``pqi``, and every own check on
``pqi_rev2``. The self-test of ``pqi_rev2`` is no result: the layout was
rebuilt for the macro chain change while it ran, and its two clock-driver
cases read the whole run's SPEF against the new DEF (instances not found)
and failed for that reason rather than on their planted faults.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi_rev2``
   * - setup, SS (TT, FF)
     - +50.2 ps (+190.1, +243.1)
     - +37.5 ps (+161.1, +221.9)
   * - hold, FF
     - +10.8 ps
     - +13.3 ps
   * - mean insertion ``clk``, SS and FF
     - 455.6, 277.7 ps
     - 455.8, 276.9 ps
   * - mean insertion ``axil_clk``, SS and FF
     - 464.8, 282.3 ps
     - 460.7, 279.2 ps
   * - IR drop, VDD and VSS
     - 1.08%, 0.53%
     - 0.81%, 0.58%

Not checked here: the shift-mode input hold, which the constraints leave to
the 3 ns scan budgets.
