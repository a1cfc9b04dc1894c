Macro power from the specification
==================================

Release 1.0 reported 124.7 mW for ``pqi``, of which the power check counted
91.1 mW in the 21 SRAM macros (``macro_power_mw``). The specification gives
1.5 mW for each line-buffer macro and 0.5 mW for each other one, 26.5 mW in
all, and the limits carry exactly these figures as ``power.macro_mw``, which
the sign-off adds to each instance. The rest came from the kit's Liberty of
the fakeram7 macros: every clock and data pin has internal energy and the
cell has a leakage figure, the same for all three sizes. The whole run's
power/instances.tsv shows it per instance:

.. code-block:: text

   instance                                       cell              internal_w   switching_w  leakage_w
   u_blob.u_table.g_table[1].u_table.u_macro      fakeram7_128x64   0.0029050    1.19e-08     0.0001289
   u_linebuf.g_bank[0].g_slot[4].u_sram.u_macro   fakeram7_2048x39  0.0029177    9.47e-05     0.0001289

So each macro was counted at about 3.0 mW plus its specified figure, and the
small macros of the south band at about seven times their 0.5 mW. The README
and the integration notes said that the macros' Liberty carried no power,
which is not what the run did.

Fix
---

The sign-off now reads a copy of each macro's Liberty with every
``internal_power`` group, the ``cell_leakage_power`` statement and any
``leakage_power`` group removed (``make macro-libs``, scripts/macro_liberty.py,
into build/macros/). The copy is written before any sign-off run reads it,
CI's early run included, and is named under ``[[macro]]`` in both sign-off
configurations. Nothing from the kit is committed. The script then reads the
copy back and compares it with the kit's file group by group: every pin, bus,
capacitance, direction, timing group and table must be equal, in order, and
no power statement may remain.

.. code-block:: text

   fakeram7_2048x39: removed 6 internal_power groups, 1 cell_leakage_power, 0 leakage_power groups
   fakeram7_2048x39: timing unchanged (6 pins and buses, 9 timing groups, 20 tables, 165 attributes compared)
   PASS macro Liberty: 3 of 3 macros in build/macros

``make macro-libs-selftest`` (a CI step) feeds the comparison three bad
copies made at run time, and each one is rejected: one clock-to-output value
1 ps longer, a line that does not parse, and the kit's file with its power
still in. The sign-off's ``macros`` check passed 15 of 15 items on the copies
(no difference from the LEF in any Liberty file). The layout flow and our own
timing checks still read the kit's file, whose timing is the same.

Before and after
----------------

Both runs are ``signoff run --only power,ir`` on release 1.0's layouts, with
release 1.0's power sources, so only the macro Liberty differs. The after
figures are from ``build/signoff/macrolib-pqi`` and ``macrolib-pqi_rev2``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi`` before
     - ``pqi`` after
     - ``pqi_rev2`` before
     - ``pqi_rev2`` after
   * - power
     - 124.7 mW
     - 60.8 mW
     - 125.5 mW
     - 61.6 mW
   * - internal
     - 84.2 mW
     - 23.0 mW
     - 84.8 mW
     - 23.6 mW
   * - leakage
     - 2.89 mW
     - 0.18 mW
     - 2.88 mW
     - 0.17 mW
   * - macros (``macro_power_mw``)
     - 91.1 mW
     - 27.2 mW
     - 91.1 mW
     - 27.2 mW
   * - IR drop, VDD
     - 0.96%
     - 0.93%
     - 1.01%
     - 0.99%
   * - IR drop, VSS
     - 2.15%
     - 0.88%
     - 2.51%
     - 0.87%

Internal power fell by 61.2 mW in ``pqi``, exactly the macros' own internal
figure, and leakage by 2.71 mW, 21 times 0.129 mW. After the change all 21
macro rows of power/instances.tsv have zero internal and zero leakage power
in both outlines. What ``macro_power_mw`` still holds beyond the 26.5 mW of
the specification is the switching power of the nets that the macros drive:
0.66 mW in ``pqi`` (0.004 to 0.095 mW per line-buffer macro, under 0.0001 mW
for the five small ones, whose outputs rarely toggle in the workload run).

The worst VSS point moved from the blob-table macro at (139.3, 13.2) um,
15.1 mV, to a blob cell at (111.9, 20.5) um, 6.2 mV, in ``pqi``, and from
the record FIFO's macro at (176.9, 13.2) um, 17.6 mV, to a clock buffer at
(92.6, 386.1) um, 6.1 mV, in ``pqi_rev2``. The worst VDD point stayed where
it was in both. The chip's share of the drop is the subject of the record
"The chip's share of the IR drop".

Not checked
-----------

The macros' power is still only the specification's figure, with no
activity behind it, so power and IR drop stay estimates. The timing runs of
the sign-off were not repeated for this change alone, since the timing
groups are compared equal; the release runs repeat them.
