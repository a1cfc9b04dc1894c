First synthesis of pqi7 and its outline
=======================================

The seven-tap derivative is built from the same RTL with
``PQI_KERNEL_TAPS=7`` and ``PQI_TOP=pqi7``, which the Makefile passes for
``OUTLINE=pqi7``. ``make synth OUTLINE=pqi7`` at commit e0399e0 wrote
build/pqi7/synth/pqi7.v before any outline of the derivative existed. The
nine-tap synthesis of the same commit (``make synth``) is byte-identical to
the netlist of the fold alone (commit 0fc8a81), so the level mechanism
changes no nine-tap cell.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi`` (nine taps)
     - ``pqi7`` (seven taps)
   * - standard cells
     - 55,876
     - 50,105
   * - cell area from the LEF (um2)
     - 8,291.5
     - 7,425.3
   * - macros
     - 21 (16 of 2048x39)
     - 17 (12 of 2048x39)
   * - macro area (um2)
     - 55,977.3
     - 42,429.4
   * - registers (four of them in the reset synchronizers)
     - 12,967
     - 11,683
   * - scan flip-flops on ``clk`` / ``axil_clk``
     - 12,566 / 397
     - 11,318 / 361
   * - SLVT share of the synthesized cells
     - 8.4%
     - 9.2%
   * - synthesis estimate of the clk period
     - met with 4 ps to spare
     - met with 4 ps to spare

The units that shrink are those of the kernel: the vertical filter (10,495
to 8,353 cells), the horizontal filter (12,513 to 9,782), the line buffer
(3,515 to 2,835) and the register block (3,437 to 3,209, with the staging
and live registers of c4 gone). The blob extractor, the score and the record
output are the same logic.

Outline
-------

``python3 scripts/pin_table_derive.py --netlist build/pqi7/synth/pqi7.v
--base flow/pins.csv --out flow/pins_pqi7.csv`` sizes the core by the rule
of the nine-tap outline, 43% starting utilization and 3.6 times as tall as
wide, over 7,425.3 um2 of cells and 42,429.4 um2 of macros:

.. code-block:: text

   pin table: cells 7425.3 um2, macros 42429.4 um2, core 179.496 x 646.110 um, die 184.896 x 651.510 um, east strip 18.738 um
   pin table: west and east pins moved -43.2 um, north -10.8 um, south -21.6 um; written to flow/pins_pqi7.csv

The die is 120,462 um2, under the limit of 121,500 um2, and the core
starts at 43.0% (floorplan log). The pins keep the nine-tap table's sides,
layers and order. They move by whole periods of the supply straps and the
routing tracks (43.2 um on the west and east edges, 10.8 um on the north
and south edges), so each pin keeps its track and its clearance to the M6
and M5 straps. The west and east pins stay at mid-height (323.7 to
329.6 um, the core's middle at 325.8 um), the north pins stay centred on
the width west of the east strip (29.1 to 140.0 um), and the record pins
keep their distance from the record FIFO at the east end of that width
(126.9 to 140.2 um, with the east strip from 163.458 um). The table
freezes this outline: a later netlist of the derivative keeps it, as the
nine-tap outline keeps release 1.1's.

The chain lengths of the table were then cut from the floorplan of
``pqi7`` (``python3 scripts/pin_table.py --def
build/pqi7/floorplan/pqi7.def --base flow/pins_pqi7.csv --out
flow/pins_pqi7.csv``), with the spare flip-flops counted: 11,414 ``clk``
flops in fourteen chains of 761 and one of 760, and 373 ``axil_clk`` flops
in chain 7.
