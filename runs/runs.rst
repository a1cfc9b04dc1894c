Runs
====

Each row is one run that decided something, with its record. WNS and TNS are
setup at the slow corner in ns, hold is the worst hold slack at the fast
corner, overflow is the global router's, and area is the standard-cell area
without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`001-first-synthesis`
     - e614d74
     - synthesis
     - -0.097 (estimate)
     - -12.76 (estimate)
     - n/a
     - n/a
     - n/a
     - 8,309
   * - :doc:`002-placement`, first netlist
     - before 8429688
     - placement
     - -0.129
     - -1.77
     - n/a
     - 0
     - n/a
     - n/a
   * - :doc:`002-placement`, final settings
     - 4d4c49d
     - placement
     - +0.070
     - 0
     - n/a
     - 0
     - n/a
     - 10,284
