Verification
============

The block is verified against a bit-exact reference model by one
self-checking top-level testbench, written from the specification and the
interface description. The sign-off command runs the same testbench on the RTL,
measures coverage and mutants, and later runs it on the netlists.

Model and cases
---------------

model/pqi_model.py follows the specification from position tracking and
reference alignment to the blob records and counters. model/make_cases.py
builds twelve cases (camera, reference and register programs) and writes each
one, with its expected records and counters, to tests/cases/ as a memory file
that the testbench reads. ``python3 model/make_cases.py --check`` compares the
committed files with what the generator writes now; CI runs it.

The model is not cycle accurate. Where an outcome depends on timing that the
specification leaves open (which frame start takes a commit that arrives
within a few cycles of it, label exhaustion, a full record FIFO), the case
marks the records as optional, and the testbench checks that every record it
receives is one of them and that the loss counter moved.

Testbench runs
--------------

Records are compared as a set, because the specification leaves their order
free. Protocol checkers watch every port: AXI4-Lite handshakes and responses,
the AXI4-Stream record beats, and the reference valid and ready, each also
through both resets.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - 16 full lines of 4,096 pixels at 4,500 cycles a line, noise, five
       defects, reference stalls; prints ``FIGURE pixels_per_cycle``
   * - ``gaps``
     - ``cam_valid`` gaps before every pixel of a line and between lines,
       reference stalls, ``rec_tready`` toggled 0, 1, 1
   * - ``blobs``
     - U, inverted U and V shapes, diagonal contact and near miss, the
       label-reuse pattern, runs every other pixel, merges through the
       feature-table forwarding path, 127 merges in one row, a run in the last
       column before a frame change
   * - ``close128``
     - 128 blobs closing on one row with ``rec_tready`` high, label reuse in
       scattered order, a label pick with every high label busy
   * - ``commit``
     - a frame start swept across a commit, refused staging writes, repeated
       commits, width changes, byte strobes, both write orders, APPLIED
       cleared as a commit completes
   * - ``resets``
     - every register after each reset, each reset alone and both together in
       mid-traffic and at the minimum length, resets in every cycle of a
       handshake, an access in the first cycle after each reset, a core reset
       across command writes, an unconfigured full-width frame, the test-mode
       reset bypass
   * - ``overflow``
     - every counted loss, a counter clear swept against a counted event
   * - ``frames``
     - a defect only in row 98 of a 100-row frame, back-to-back frames, 262
       two-row frames through the frame-index wrap
   * - ``refalign``
     - late, missing and early reference pixels, a core reset in mid-line,
       reference frames shorter and longer than the camera's
   * - ``shortline``
     - a short first line after the buffer held strong differences, short and
       long lines mid-frame, a one-pixel line
   * - ``random`` (seeds 1 and 2)
     - random images, kernels, weights and thresholds, gaps and stalls

All twelve runs take about 5 s in the sign-off bench check.

Coverage and mutants
--------------------

Sign-off's run on commit 3634c43 (``--only coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines
     - 99.7%
     - 90%
   * - branches
     - 98.2%
     - 90%
   * - mutants, all modules
     - 28 of 30
     - 26 of 30
   * - mutants, control logic
     - 19 of 20
     - 14 of 20

Three mutants survive:

* ``pqi_pulse_edge`` with its reset term stuck, so a command acts in both
  ``clk`` cycles of its ``axil_clk`` pulse. A command that acts twice looks
  the same at the ports as one that arrives a cycle later, which the
  specification allows. A copy with the reset really removed fails the
  ``resets`` run.
* The reset value of one bit of the active weights in ``u_csr``. The score
  stage keeps its own reset copy and reloads from the active bank only at a
  commit, which loads the whole bank from staging in the same cycle, so the
  bank's reset value never reaches a score. We found no port-visible
  behaviour that it changes.
* ``joined_now[2]`` stuck at 0 in the run builder. The third slot of the
  previous-row queue is reached twice only when dropped entries stand ahead
  of it, which happens only under label exhaustion, where the model's
  records are optional.

Own checks
----------

The sign-off command does not measure everything that the specification
asks for, so a few scripts of our own cover the rest (``make checks``): a
scan shift simulation through every chain on the netlist, the slew at every
pin of the clock network in each mode at SS, TT and FF against the SDC's
60 ps clock-path limit, skew and insertion delay per clock with the spread
of the port registers, and the SLVT share. ``make checks-selftest`` feeds each
one a bad input and passes only if every one of them fails. ``make
fourstate`` runs the ``gaps`` run in four states from power-up and fails if
any control output is unknown once reset has acted. The floorplan check
(scripts/check_floorplan.py) holds the placed design to the outline,
utilization, keep-outs, pin sides, macro orientation, routing layers and scan
chains, and CI shows it rejecting a bad floorplan. The block is flat, so its
own timing is flat timing across the whole design and needs no separate
flat run.

Known weaknesses
----------------

* The two clear sweeps (counter clear against an event, APPLIED clear against
  a completion) show that the outcome flips once, but cannot tell which of
  the two cycles is the meeting one.
* No test reaches saturation of the 32-bit score sum, the 24-bit area or the
  row count.
* Losses that depend on label exhaustion or a full FIFO are checked as
  counts above zero, not exactly.
* Scan shift and ``test_mode`` are held low in the testbench except for the
  short test-mode reset section; scan is checked on the netlist by the
  project's own scan shift simulation.
