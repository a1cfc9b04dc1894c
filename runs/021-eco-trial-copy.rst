The ECO's trial on a copy
=========================

Sign-off's frozen check counts as rerouted every net whose shapes differ
from the start DEF, new and removed nets included, and also the neighbours
and clock trunks that the router moves. The ECO levels' bound on rerouted
nets is therefore taken from a trial of the ECO on a copy, not from the
edit list.

The trial ran the ECO stage of commit 15d58a3 with each outline's edit list
on the release 1.1 database, in a build folder of its own
(``make eco-layout OUTLINE=NAME ECO_BUILD=build/trial/NAME_eco``), and then
``signoff run --only frozen`` on a copy of the level's configuration that
names the trial's DEF, GDS and start (build/trial/signoff/NAME_eco.toml).

.. code-block:: text

   pqi       PASS frozen 6 of 6; cells_added=795 cells_removed=296 cells_resized=0 cells_moved=0 nets_rerouted=1962
   pqi_rev2  PASS frozen 6 of 6; cells_added=751 cells_removed=306 cells_resized=0 cells_moved=0 nets_rerouted=1930

The trial's final DEFs were byte for byte those of the ECO builds of the
same commit (build/pqi_eco and build/pqi_rev2_eco), since every step runs
with 8 threads pinned. The signed-off ECO of ``pqi_rev2`` (1b20d23, record
"The MIN_AREA ECO, pqi_rev2") has one repair buffer more than its trial,
752 cells added and 1,931 nets rerouted, and that of ``pqi`` is the
trial's layout. The levels' goals take each figure with a margin of 10%,
which leaves room for a change of the edit list of the size of the last
ones (the fixes in record "The MIN_AREA ECO, pqi" moved the added cells by
about 50) without a new trial:

.. list-table::
   :header-rows: 1

   * - goal
     - ``pqi_eco``
     - ``pqi_rev2_eco``
   * - ``cells_added``
     - at most 875
     - at most 826
   * - ``nets_rerouted``
     - at most 2,158
     - at most 2,123
   * - ``cells_removed``
     - at most 296, the edit list's dead cells
     - at most 306
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0

An earlier trial, before the placement of the active-bank flops beside
their clock leaves, gave 841 and 801 cells added and 2,004 and 1,973 nets
rerouted.
