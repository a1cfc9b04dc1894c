Verification
============

The block is verified against a bit-exact reference model by one
self-checking top-level testbench, written from the specification and the
interface description. The sign-off command runs the same testbench on the RTL,
measures coverage and mutants, and later runs it on the netlists.

Model and cases
---------------

model/pqi_model.py follows the specification from position tracking and
reference alignment to the blob records and counters, at the kernel length
it is given. model/make_cases.py builds twenty-three cases (camera, reference
and register programs) and writes each one, with its expected records and
counters, as a memory file that the testbench reads: the nine-tap cases to
tests/cases/ and the seven-tap cases of ``pqi7`` to tests/cases7/. ``python3
model/make_cases.py --check`` compares the committed files of both folders
with what the generator writes now; CI runs it.

The model is not cycle accurate. Where an outcome depends on timing that the
specification leaves open (which frame start takes a commit that arrives
within a few cycles of it, label exhaustion, a full record FIFO), the case
marks the records as optional, and the testbench checks that every record it
receives is one of them and that the loss counter moved.

The model judges a blob at its close and reports it only when it is strong
and its saturated area is at least MIN_AREA. It keeps the blob unit's two
copies as the specification describes them (section Minimum area). The
first scored row of a frame moves *current* into *previous*, takes the
frame's own MIN_AREA into *current* and makes that frame the newest, and a
closing blob of the newest frame takes *current* while any other takes
*previous*. The rotation comes before the closes of the same row, so the
blobs of a one-row frame are judged with the value of the frame after it,
as the specification says for frames below two scored rows. A case can
also mark the record FIFO as full, after which the model counts every blob
that is to be reported in FIFO_OVERFLOW and writes no record for it.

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
       long lines mid-frame, a one-pixel line, one- and two-pixel lines right
       after a blob whose last run ends in the last column
   * - ``random`` (seeds 1 and 2)
     - random images, kernels, weights and thresholds, gaps and stalls
   * - ``scoresum``
     - two blobs whose score sums pass :math:`2^{32}-1`, one through its own
       run updates and one in the fold that joins its two arms
   * - ``rowcount``
     - 65,526 one-pixel lines take the row count to the top, then full lines
       past row 65,535, each of which must stay a blob of its own
   * - ``clears``
     - a clear of REF_MISSING swept one AXI4-Lite cycle at a time against two
       reads of it, while it counts in every cycle
   * - ``area``
     - blob areas past :math:`2^{24}-1` after a preload, by run updates and by
       a fold, and a blob that starts after the preload (simulator only)
   * - ``align_release``, ``align_inside``, ``align_ahead``, ``align_third``
     - ``rst_n`` alone, asserted by the camera program, with the camera's
       frame start at the first or second edge after the release, inside the
       reset, 25 cycles after it with the reference's next frame start
       already in the FIFO, and at the third edge. The camera equals the
       reference, so any record once the thresholds are 1 comes from a pixel
       paired with another frame.
   * - ``rowwrap``
     - a frame of 65,596 rows with the reference on time, one-pixel lines up
       to row 65,519, and a dot every six rows past row 65,535
   * - ``refstall``
     - the reference stopped for 3 to 7 frames of camera time and resumed in
       order, frames of two and three lines, thresholds of 1

The sign-off bench holds twelve runs at most, so ``scoresum``, ``rowcount``,
``clears``, the second random seed, ``rowwrap``, the four ``align_*`` runs
and ``refstall`` are listed in the sign-off configurations as a second bench
of the same testbench. That bench counts for coverage and mutants, but the bench
check does not run it and a release does not count it. ``make sim`` runs all
twenty-three. Run one after another from sign-off's build of the bench, the
twelve runs of the design's bench took 4.6 s together on the RTL of
release 1.2.

Saturation
^^^^^^^^^^

Every saturation is reached from the specification's rules, with one
exception.

* Score sum. Weights of 255 and camera pixels set to (4095, 0, 4095) give
  every defect pixel the largest score, 65,535, so 65,538 such pixels pass
  :math:`2^{32}-1`. A 2,000 by 34 rectangle crosses it with its own run
  updates. Two arms of 34,000 pixels each stay below it alone and cross it in
  the fold that joins them.
* Row count. A one-pixel line is a legal short line that advances the row,
  so 65,526 of them at two cycles each reach the top in about 131,000 cycles.
  Thresholds of 0 make every scored pixel weak and strong, and the reference
  stops after the frame start, so each full line is one run of score 0. Rows
  65,527 to 65,535 form one blob, and the ten lines after them all carry row
  65,535 and form ten blobs of one row each.
* Area. The limit takes :math:`2^{24}` weak pixels, over 16.8 million cycles
  at one pixel a cycle and about five minutes in the simulator, and nothing
  in the specification adds more than one pixel a cycle. We therefore preload
  it. At an idle point of the camera, after rows 1 to 4 of the blobs are in
  the feature table, tb/area_preload.sv writes :math:`2^{24}-51` into the
  area field of every table entry, and the model sets the area of every open
  blob to the same value at that point. The module reaches inside the design,
  which the sign-off bench forbids, so only the simulator's file list in
  tools/sim.mk holds it and the area run is missing from the sign-off
  configurations. Without the module the testbench fails the run.

Each of these runs fails on a copy of the RTL with the saturation removed
(score sum, area, row count), which we ran in the simulator and did not keep.

Minimum area
^^^^^^^^^^^^

The sign-off bench holds twelve runs at most and the design lists twelve,
so the tests of MIN_AREA are parts of existing runs, each placed before the
clean frame that ends its case. The other runs keep MIN_AREA at 0 and
report every strong blob. The ``resets`` run reads MIN_AREA with every
other register, and its read of an address that is not in the map goes to
0x020.

.. list-table::
   :header-rows: 1

   * - run
     - what its MIN_AREA part checks
   * - ``blobs``
     - areas 6, 7 and 8 at MIN_AREA 7, in one row and over two rows, arms of
       3 pixels that merge into 7 (one of them weak apart from a strong arm),
       a merge that stays at 5, weak blobs of 32 and 288 pixels, areas 127,
       128 and 129 at 128, areas 254, 255, 256 and 510 at 255 (the low byte
       of 256 and 510 is below 255), a frame whose short first line puts its
       first scored pixel in row 1, and a one-pixel blob after a return to 0
   * - ``commit``
     - a write with ``axil_wstrb[0]`` low changes nothing, bits 31:8 read 0,
       a write and a read of MIN_AREA at the same edge, and a write while
       STATUS.PENDING is set is refused with SLVERR and leaves both the read
       value and the committed 6 as they were
   * - ``resets``
     - ``axil_rst_n`` alone in mid-frame at MIN_AREA 5 (staging reads 0, the
       frame and the next keep 5 up to the next commit, also for the last row
       that closes after it), ``rst_n`` alone (staging keeps 5, which the
       next commit brings back) and both together (staging reads 0, and a new
       value of 4 is committed)
   * - ``overflow``
     - 80 records with the stream stopped fill the record FIFO, the counters
       are cleared, and then 10 blobs at MIN_AREA 4, 10 of 3 pixels and 5 weak
       ones close while it is full. FIFO_OVERFLOW must then read exactly 10
       and RECORDS 0, and no record of them may arrive.
   * - ``frames``
     - after 242 more clean two-row frames, commits at frame index 253 (16),
       0 (3), 1 (16), 3 (3), 6 (16), 9 (3) and 13 (16) with blobs of 3, 5
       and 16 pixels in the first and last rows of every frame, frames back
       to back at two rows except frames 0, 1 and 9 (six rows, so that the
       next commit can follow), and one-row frames from 10 to 19
   * - ``random`` (seed 2)
     - a MIN_AREA of 0 to 16 for each of the five frames, drawn from a source
       of its own so that the images and the other settings stay as they
       were before MIN_AREA
   * - ``area`` (simulator only)
     - a second preloaded frame at MIN_AREA 255, in which the saturated
       rectangle and a blob of :math:`2^{24}-47` pixels are reported, and a
       weak preloaded blob and a 9-pixel blob are not

The ``frames`` part holds three cases of the interface description's section
Where requests meet. The blobs of frame 255 close after the first row of
frame 0 and must keep 16, which a choice by comparing wrapped frame indexes
would get wrong. Frames 1, 2 and 3 are the specification's example, with
MIN_AREA 16 committed at frame 1, none at frame 2 and 3 committed at frame 3,
so the 5-pixel blobs of frame 2, which close after the first row of frame 3,
must not be reported. In the one-row frames the 5-pixel blob of frame 12 is
still open when frame 14 starts and is judged with frame 13's 16.

The control thread waits for the camera before every commit of these parts.
Without that it writes CTRL.COMMIT as soon as the previous commit has
completed, and a frame start before the one that the case intends takes it.

Each part was seen to fail on wrong expectations. We changed the model in
five ways, wrote the cases again and ran them on the RTL of release 1.2 in
the simulator (copies not kept). Ignoring MIN_AREA failed every run with a MIN_AREA part,
and the failing runs for the other changes are listed below.

.. list-table::
   :header-rows: 1

   * - change to the model
     - runs that failed
   * - every blob judged with *current*
     - ``frames``, ``blobs``, ``resets``
   * - *previous* moved only when the value changes
     - ``frames``
   * - a blob judged with its own frame's value, also below two scored rows
     - ``frames``
   * - the compare on the low byte of the area
     - ``blobs``, ``area``

Revision
^^^^^^^^

``make revision-test`` runs the revision wrapper's own testbench in the
simulator. It builds ``pqi_revision`` for the revisions 0x02, 0xA5, 0x5A and
0xFF, reads each bit from the tie cells' models and passes on ``BENCH
PASS``. On a copy of the wrapper with bit 3's tie cell swapped it failed as
it should, for every revision (``revision wrapper built for a5 gives
10101101``). It is not a step of ``make ci``.

The design's bench reads the whole ID in the ``resets`` run and expects
0x5051_4902, so a wrong revision fails that run. With the cases of release
1.1, which expect 0x5051_4901, the run failed at its first read of ID on
the RTL of release 1.2.

Record sequence (revision 3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The change of release 2.1 is verified on its patched copies of the RTL,
model and testbench (``make eco-sim ECO_NAME=record_sequence``). The patched
model raises the ID to 0x5051_4903 and writes one more case, ``sequence``.
It keeps bits 63:56 of beat 1 at zero in its records, because SEQUENCE
follows the order in which records are written, which the model leaves
open. The testbench leaves those bits out of the set compare and checks
them along the stream instead:

* the first record after ``rst_n`` carries SEQUENCE 0 without LOSS,
* a record without LOSS carries the SEQUENCE of the record before it plus
  one, modulo 128,
* at the end of every run, and where a case asks for it, the next SEQUENCE
  (the last one plus one) equals RECORDS + FIFO_OVERFLOW modulo 128, both
  read over AXI4-Lite after the stream has been idle for 600 cycles.

The last check is left out after a clear of either counter, until the next
``rst_n``. It also takes the last record as the last reported blob, so a
case must not end on a drop. Only ``overflow`` drops records after its last
record, and it clears both counters first. Where a case asks for the check,
it also gives the number of records with LOSS since the last ``rst_n``,
which must match exactly. In every run an assertion in ``pqi_recout``
(``write_and_drop_apart``) checks that a beat-1 write and a drop never fall
in one cycle, in the simulator and in sign-off's Verilator build.

The ``sequence`` run stops the stream three times with ``rec_tready`` low.
Each time the FIFO and the output stage keep 65 records, and the records of
those frames are optional in the set compare.

.. list-table::
   :header-rows: 1

   * - part
     - blobs while stopped
     - dropped
     - checked afterwards
   * - 1
     - 193 (128 and 65 on two rows)
     - 128
     - FIFO_OVERFLOW reads 128, the first record after the stream resumes
       carries SEQUENCE 65 after 64 with LOSS, and one record since
       ``rst_n`` has LOSS
   * - 2
     - 70
     - 5
     - FIFO_OVERFLOW reads 133, the next record skips 5 numbers (11 after
       5) with LOSS, and two records have LOSS
   * - 3
     - 70
     - 5
     - FIFO_OVERFLOW reads 138, then ``rst_n`` alone with 65 records waiting
       and LOSS pending, and the first record after it carries 0 without
       LOSS

Part 1 is the loss of a multiple of 128, which SEQUENCE alone cannot show.
The run takes about 52,000 cycles, 1.1 s in the simulator. The check at the
end of the runs also crosses the wrap of SEQUENCE, for example in
``close128`` with 555 records (next SEQUENCE 43).

The sign-off bench holds twelve runs at most, so in the levels ``pqi_eco``
and ``pqi_rev2_eco`` the design's bench lists ``sequence`` in place of
``random`` with seed 2, and that run moves to the second bench.

``make eco-sim-selftest ECO_NAME=record_sequence`` runs ``sequence`` with the
patched testbench on three wrong designs, and passes only if each fails on
its own line of the log:

.. list-table::
   :header-rows: 1

   * - design
     - first failure
   * - the released RTL
     - ``record without LOSS carries SEQUENCE 0 after 0``
   * - the patched RTL with the drop input of ``pqi_recout`` tied to 0
     - ``0 records with LOSS since the core reset, expected 1``
   * - the patched RTL with the drop taken in the cycle it is decided
       (the hazard of the section Record sequence of the specification)
     - the assertion ``write_and_drop_apart``, and one count short at each
       sequence check

We also ran ``sequence`` in the simulator on four more copies of the
patched RTL (not kept). LOSS without its reset and SEQUENCE without its
reset gave unknown bits 63:56 on the first record, LOSS never cleared by a
write gave 4 records with LOSS where 1 was expected, and SEQUENCE counting
writes alone gave next SEQUENCE 10 where the counters give 15. Sign-off's
Verilator build of the bench, run by hand on the copy that takes the drop
where it is decided, stopped on the assertion as well.

Kernel length
-------------

One testbench and one set of case descriptions serve both lengths. For
``pqi7`` the RTL and the testbench are built with ``PQI_KERNEL_TAPS=7`` and
``PQI7``, and every run reads its case from tests/cases7/
(``+cases=tests/cases7``). designs/pqi7.json lists the same twelve runs as
design.json, and signoff/pqi7.toml the same four runs of the second bench.
``make sim LEVEL=pqi7`` runs all twenty-three.

At seven taps the generator cuts every kernel to *c0* to *c3*, leaves *c4*
out of the register programs and expects the ID 0x5051_3701. Four parts of
the cases sit at a point that moves with the kernel half *H* (4 or 3), so
they are placed from *H*. At nine taps they give the files of before.

* ``blobs``: the line that scores a frame's first row (line *H*) has a
  camera gap just after column *H* - 1. In that bubble the horizontal
  window holds the new row's first pixel at its centre but has not scored
  it, so the score stage shows the new frame with no valid pixel. At seven
  taps the gap stood after column 1, and sign-off's mutant check left alive
  a run builder whose ``frame_q`` loads in every cycle, which the nine-tap
  ``blobs`` run catches.

* ``commit``: the clear of STATUS.APPLIED is swept from line *H* of the
  frame, where the commit completes. From line 4 the seven-tap sweep never
  met the completion and failed.
* ``commit``: the frame before the width change has its defect two rows
  above its last *H* rows, which the change leaves unscored. At rows 3 and 4
  the seven-tap kernel did not carry the defect into those rows, and the
  run passed on a copy of the RTL that keeps the line buffer at a width
  change.
* ``area``: the preload comes as line 4 + *H* arrives, when row 4 is scored.

The seven-tap ``resets`` run writes 0xFFFF_FFFF to each *c4* address,
expects OKAY and reads 0 back, and reads them again with every other
register after each reset. In the frame-start sweep of ``commit`` one *c4*
address is written while the commit is pending, which must be answered
OKAY where the staging write beside it is refused with SLVERR.

To see that the twelve runs reach each case in which the kernel length
matters, we broke one rule at a time in a copy of the RTL and ran the
design's twelve runs on it at both lengths in the simulator (copies not
kept). The table lists the runs that failed. Every copy failed at least one
run at each length, and the unchanged RTL passes all of them.

.. list-table::
   :header-rows: 1

   * - case
     - broken in the copy
     - runs that failed, nine taps
     - runs that failed, seven taps
   * - frame start
     - taps above the centre also take rows of the frame before
     - ``gaps``, ``commit``, ``frames``, ``random`` (seed 1)
     - ``gaps``, ``commit``, ``frames``, ``random`` (seed 1)
   * - frame end
     - the current input and the taps below the centre also take rows of
       the next frame
     - ``gaps``, ``frames``, ``random`` (seed 1)
     - ``gaps``, ``commit``, ``frames``, ``random`` (seed 1)
   * - tap masks
     - a short line (or a width change) leaves the stored rows marked
       written
     - ``commit``, ``overflow``, ``shortline``
     - ``commit``, ``overflow``, ``shortline``
   * - line-buffer write-back and slot shift
     - the oldest slot (7 or 5) is written from the slot two above it
     - ``gaps``, ``commit``, ``resets``, ``random`` (seed 1)
     - ``workload``, ``gaps``, ``commit``, ``resets``, ``random`` (seed 1)
   * - width change
     - a frame start that takes a new width keeps the stored rows
     - ``commit``, ``overflow``
     - ``commit``, ``overflow``
   * - row end, next row
     - the taps after the centre also take the next row's first pixels
     - ``workload``, ``gaps``, ``commit``, ``random`` (seed 1)
     - ``workload``, ``gaps``, ``frames``, ``random`` (seed 1)
   * - row end, previous row
     - the taps before the centre also take the last row's last pixels
     - ``commit``, ``resets``, ``frames``, ``random`` (seed 1)
     - ``commit``, ``resets``, ``frames``, ``random`` (seed 1)
   * - outermost coefficient
     - writes to the outermost coefficient (*c4*, or *c3* at seven taps)
       are ignored
     - ``workload``, ``gaps``, ``commit``, ``resets``, ``frames``,
       ``random`` (seed 1)
     - ``workload``, ``gaps``, ``commit``, ``resets``, ``frames``,
       ``random`` (seed 1)
   * - *c4* at seven taps
     - the *c4* addresses answer SLVERR
     - (no such address)
     - ``commit``, ``resets``
   * - coefficient spacing
     - four addresses per channel, as in the RTL before ``pqi7``
     - (the same map)
     - ``workload``, ``gaps``, ``commit``, ``resets``, ``frames``,
       ``random`` (seed 1)

Two rougher copies, one whose oldest slot writes back its own word and one
that uses a tap whether its slot is written or not, failed nearly every run
at both lengths. They failed on an assertion of the run builder, which
unknown scores from memory that was never written trip, so the table gives
copies whose taps stay known.

Coverage and mutants
--------------------

Sign-off's run of ``--only lock,design,bench,coverage,mutants`` with the
sixteen cases gave the figures below on the RTL of release 1.2, which is the
RTL of the second freeze before the revision wrapper (sign-off run
eco-function of release 1.2). The second column counts the design's twelve
runs alone, which is what binds at a release, and the third adds
``scoresum``, ``rowcount`` and ``clears``. The release runs of release 1.2
gave the same figures for the twelve runs (run record "Release 1.2, pqi").
On the RTL of release 2.0, with the wrapper, the whole runs and the release
runs of both outlines gave the same figures again: 99.7% of lines and 98.2%
of branches, and 93.3% of all mutants and 95.0% in control logic, for the
twelve runs (run records "Release 2.0, pqi" and "Release 2.0, pqi_rev2").

.. list-table::
   :header-rows: 1

   * - figure
     - twelve runs
     - fifteen runs
     - bar
   * - lines
     - 99.7%
     - 99.7% (1,143 of 1,146)
     - 90%
   * - branches
     - 98.2%
     - 98.75% (395 of 400)
     - 90%
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
     - 26 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20

On the patched copies of release 2.1 (level ``pqi_eco``, sign-off run
eco-function of the record sequence change) the design's twelve runs, with
``sequence`` in place of the second random seed, covered 99.7% of lines and
98.3% of branches and caught 28 of 30 mutants and 19 of 20 in control
logic. With the four runs of the second bench that is 99.74% of lines (1,149
of 1,152), 98.75% of branches (396 of 401), 29 of 30 and 19 of 20. The two
survivors are the two of the first draw described below. One mutant of the
draw lies in the new logic, bit 1 of ``sequence_q``'s next value inverted,
and ``gaps`` caught it.

The lines and branches missed are in the input stage and in the saturation
of the area, which only ``area`` reaches. Two mutants of the draw lie in
the logic of MIN_AREA, bit 7 of the reset value of *previous* (caught by
``random``, seed 1) and the score stage's new-epoch flag held at 0 (caught
by ``blobs``). Two more draws (``--seed 2`` and ``--seed 3``, mutants
alone) caught 28 and 27 of 30, and 17 and 19 of 20 in control logic. Their
mutants in the logic of MIN_AREA, a bit of the load of *current* and bit 2
of *previous* stuck at 0, were caught by ``gaps`` and ``blobs``. Every
survivor of the three draws lies in logic that was there before MIN_AREA
(run builder, labels, input stage, bit 20 of the line-length counter and
the command pulses).

The ``clears`` run catches the mutant that sticks the reset term of
``pqi_pulse_edge``, so that a command acts in both ``clk`` cycles of its
``axil_clk`` pulse. For a counter clear that looks like a single clear one
cycle later, which the interface allows, unless a read falls between the two
cycles. While REF_MISSING counts in every cycle, two reads taken after a
clear differ by exactly the ``clk`` cycles between them. The sweep moves the
first read one AXI4-Lite cycle at a time, so one trial takes it in the cycle
right after the clear, where a double clear leaves the second read one count
short. A copy of the RTL with that mutant reports ``read 1 and 8, 8 cycles
apart`` in the simulator.

With all fifteen runs two mutants of the first draw survive, and no port can
show either of them:

* The reset value of one bit of the active weights in ``u_csr`` (bit 21).
  The reset value of the active kernel, weights and thresholds never
  reaches a score (specification, section Settings and commit).
* ``joined_now[2]`` stuck at 0 in the run builder. A pixel touches only the
  first two places of the previous-row queue (specification, section Blobs).
  A temporary monitor saw no pixel touch the third place in the ``blobs``,
  ``close128``, ``overflow``, ``gaps`` and ``random`` (seed 1) runs, nor in
  eight random cases with label exhaustion.

The design review (section Mutant survivors) records whether either piece of
logic is needed.

Both kernel lengths
^^^^^^^^^^^^^^^^^^^

Sign-off's runs fn9 (signoff/pqi.toml) and fn7 (signoff/pqi7.toml) of
``--only lock,design,bench,coverage,mutants`` with ``-j 4`` passed every
check on the RTL of commit c159bc4. Both levels count the same 1,154 lines
and 401 branches.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``, twelve runs
     - ``pqi``, sixteen runs
     - ``pqi7``, twelve runs
     - ``pqi7``, sixteen runs
     - bar
   * - lines
     - 99.7%
     - 99.74% (1,151 of 1,154)
     - 99.7%
     - 99.74% (1,151 of 1,154)
     - 90%
   * - branches
     - 98.3%
     - 98.75% (396 of 401)
     - 98.3%
     - 98.75% (396 of 401)
     - 90%
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
     - 26 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 14 of 20

At both lengths the survivors are the two described above, the reset value
of bit 21 of the active weights and ``joined_now[2]`` stuck at 0, and
``clears`` of the second bench alone catches the pulse-edge mutant. Each
level's draw also held two mutants that the proof found to change no
output (the score stage's reload pipe and the horizontal window's valid
flags). The first seven-tap run also left ``frame_q`` loading in every
cycle alive, which the change to ``blobs`` above now catches (mutant 98 of
fn7, by ``blobs``).

On the RTL of commit 2f75ac2, with the stream alignment and the row tags,
the same checks with the second bench of ten runs passed at both lengths:
99.7% of lines and 98.8% of branches by the design's bench, 28 of 30
mutants and 19 of 20 in control logic, and the same two survivors (run
record "Stream alignment, run labels and pin skew").

The mutant check finds the top module by its literal name in the RTL and
renames it, so that the mutated copy stands in its place. While
rtl/pqi.sv took its module name from a define, the unmutated RTL stayed in
place, every mutant run passed and the check counted 0 of 30 (the first
fn9 run, on commit db953f3). The names are therefore written out under the
define ``PQI7``.

Listed misses
-------------

None. Every run of ``make sim`` and of ``make sim LEVEL=pqi7`` passes in
the simulator on the RTL of commit c159bc4, and the twelve runs of each
design's bench and the four of each second bench passed in the sign-off
runs fn9 and fn7 above.

Own checks
----------

The sign-off command does not measure everything that the specification
asks for, so a few scripts of our own cover the rest (``make checks``): a
scan shift simulation through every chain on the netlist, the slew at every
pin of the clock network in each mode at SS, TT and FF against the SDC's
60 ps clock-path limit, skew and insertion delay per clock with the spread
of the port registers, the scan-enable tree's group spans, slew and load in
each mode at each corner, and the SLVT share. The timing checks read the
parasitics that the whole sign-off run extracted at each corner. ``make
checks-selftest`` feeds each one a bad input and passes only if every one of
them fails. ``make
fourstate`` runs the ``gaps`` run in four states from power-up and fails if
any control output is unknown once reset has acted. The floorplan check
(scripts/check_floorplan.py) holds the placed design to the outline,
utilization, keep-outs, pin sides, macro orientation, routing layers, scan
chains and the committed pin table, whose chain map (index, domain and
length of each of the sixteen chains) it compares with the chains traced in
the placed layout. For the second outline it also checks
that every north and south pin sits exactly where the base outline has it,
that the reference pins keep the base's order and heights on the moved east
edge, and that the east edge moved by the strip that gives 48% starting
utilization. CI shows it rejecting a bad floorplan of each outline, each on
the items that its case lists. The block is flat, so its
own timing is flat timing across the whole design and needs no separate
flat run.

Two more checks serve the hand-off. ``make macro-libs`` builds the SRAM
Liberty that the sign-off reads, with the macros' own power removed so that
only the specification's figure counts, and compares it with the kit's
file group by group. ``make macro-libs-selftest`` (a CI step) shows the
comparison rejecting a changed delay, a line that does not parse and a copy
with its power left in. ``make views-insertion`` compares the clock tree
paths of both outlines' timing models at SS and FF, within 15 ps, and
``make views-insertion-selftest`` shows it rejecting a model whose ``clk``
is 20 ps late.

``make input-hold`` is a report, not a check: it lists every input's hold
slack at FF with the port drivers left out, for the integration notes, and
fails only when its timer session does not finish (seen once on a missing
layout).

Known weaknesses
----------------

* The two clear sweeps (counter clear against an event, APPLIED clear against
  a completion) show that the outcome flips once, but cannot tell which of
  the two cycles is the meeting one.
* The 24-bit area limit is reached only through the preload, and only in
  the simulator, so neither the sign-off run nor the netlist runs cover it.
  For the same reason a nonzero MIN_AREA meets an area at or above
  :math:`2^{16}` only in the ``area`` run.
* The three runs of the second bench count for coverage and mutants only
  until a release, and the sign-off bench check does not run them. Whether
  the netlist runs take them was not tried.
* Losses that depend on label exhaustion or a full FIFO are checked as
  counts above zero, not exactly. Which records of the frame that fills the
  record FIFO reach the stream depends on the FIFO's timing, so in the
  ``overflow`` part of MIN_AREA they are optional and the exact counts start
  after the FIFO is full.
* After ``rst_n`` alone the active MIN_AREA and the blob unit's copies
  return to 0, but the active thresholds and weights return to values that
  report nothing, and the next commit loads the kept staging value. No port
  can show the 0, so the ``resets`` part checks only the staging value and
  the commit that follows.
* Scan shift and ``test_mode`` are held low in the testbench except for the
  short test-mode reset section; scan is checked on the netlist by the
  project's own scan shift simulation.
* Every level's recorded whole sign-off run, release run, own checks,
  equivalence proof and views ran on the layouts of commit 8289bc6 in a
  clean checkout, and all passed (run record "Release 3.0 builds", third
  build).
* The seven-tap cases take the nine-tap kernels cut to four coefficients,
  so their filters have other gains than the nine-tap ones. Random kernels
  draw five coefficients and drop the fifth, which keeps the draws of the
  other settings the same at both lengths.
* The revision test builds the wrapper alone. The floorplan check finds the
  eight tie cells in the layout, each driving its bit of ``u_csr.revision``,
  but the equivalence check compares the ID's value, not the cells that
  make it.
