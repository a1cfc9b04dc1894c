The second RTL freeze
=====================

Release 1.2 signed off MIN_AREA as an all-layer ECO, with the RTL, the
testbench, its cases and the model kept as patches to copies of the
released files. The next tape-out takes new base layers, so commit 256adba
made those copies the sources themselves: rtl/, tb/, model/ and tests/cases/
are what ``make eco-sources`` wrote at 5a7c51d, apart from the testbench's
default case folder, which is tests/cases again. The patches, the ECO
levels and their targets left main in the same commit.

What was run on the folded sources
----------------------------------

``diff -r`` of each folder against the patched copies of 5a7c51d showed
one difference, the default case folder:

.. code-block:: text

   diff -r tb/pqi_tb.sv build/eco/min_area/src/tb/pqi_tb.sv
   1548c1548
   <       case_dir = "tests/cases";
   ---
   >       case_dir = "build/eco/min_area/src/tests/cases";

``python3 model/make_cases.py --check`` passed, so the committed cases are
what the folded model writes. The simulator ran ``commit``, ``gaps``,
``workload`` and ``resets`` on the folded RTL before the revision wrapper,
and all sixteen runs and the four-state run on the tree of 0ff2429, which has it. CI
(10 steps, the design's bench, coverage and mutants among them) passed on
clean clones of 408b469 and f4b1bc4.

The revision wrapper
--------------------

The design review of the release 2.0 plan found that the ID's revision,
folded into the read mux as a constant, has no metal path. Commit 7be88ed
takes the ID's low byte from pqi_revision, one TIEHI or TIELO cell per bit,
and 0ff2429 makes synthesis keep the cells and their nets. A first
synthesis with the cells held but not their nets pushed the constants into
the read mux and left the nets unread; with the nets held, each of the eight
nets is read by u_csr's read logic. The wrapper's own testbench
(``make revision-test``, a step of CI) builds it for 0x02, 0xA5, 0x5A and
0xFF, and failed as it should on a copy with bit 3's cell swapped.

Since the bench and its cases are not held in the lock during this
release, they are the project's to keep. Between the fold and the release
candidate 5cc7d07, ``git diff 256adba 5cc7d07 -- rtl tb tests/cases``
shows only the revision wrapper and its testbench:

.. code-block:: text

   rtl/pqi_csr.sv        | 14 ++++++++++++--
   rtl/pqi_revision.sv   | 17 +++++++++++++++++
   tb/pqi_revision_tb.sv | 33 +++++++++++++++++++++++++++++++++
   3 files changed, 62 insertions(+), 2 deletions(-)

The spare cells' bad floorplan case was first committed under
tests/cases/floorplan_bad and moved to tests/floorplan (3ab870a), so that
this diff holds the RTL change alone.
