Design review
=============

The plan was reviewed twice before the RTL was written, by reading and by
working concrete cases through it. Each fault below changed the plan, and the
specification now holds the fix. The last column names the testbench run
(``+test=NAME``), assertion or flow check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Line buffer: with ``cam_valid`` low for one cycle, a fixed write-back
       three cycles after the read lands on the next read of the same bank.
     - high
     - The write-back takes the bank's first free cycle after the read data is
       registered, and the read register holds the word until then.
     - ``gaps``; the no-read-and-write assertion in the line-buffer macro
       wrapper
   * - Record FIFO: 128 closes one every other cycle need 256 writes in 256
       cycles of a single-port macro, so a third are dropped although the
       collector never stalled.
     - high
     - A close waits for a free FIFO write slot (one record every four
       cycles); an overflow is counted only when the FIFO is full.
     - ``close128``
   * - Shadow copy: a frame start between two kernel writes loads a mixed set,
       and a copy at ``cam_sof`` scores the last rows of a frame with the next
       frame's settings.
     - high
     - Staging registers, a commit bit and a status bit; the settings epoch
       travels with the pixels and each stage reloads when it changes.
     - ``commit``
   * - Stale rows: after reset the first centre rows see power-up contents of
       the unwritten slots.
     - high
     - Each slot carries a written flag; unwritten slots read as zero.
     - ``frames`` (clean frame after reset); gate-level runs from all ones
   * - A register behind a clock gate that opens only on a write never sees
       the synchronous reset.
     - high
     - The domain's reset is ORed into the enable of every gate whose
       registers have a reset value.
     - ``resets`` (every register read in the first cycle after each reset);
       gate-level runs from all ones
   * - A port completes a handshake in the cycle after its reset is
       asserted.
     - high
     - Every outgoing ready and valid is ANDed with the domain's synchronized
       reset after its register.
     - ``resets`` (each reset in every cycle of a handshake) with the port
       protocol checkers
   * - A registered copy of an incoming ready repeats or loses a beat.
     - high
     - The incoming ready drives the load enable of the output register.
     - ``gaps`` (ready toggled 0, 1, 1) with the protocol checkers
   * - Label reuse: a label freed by a merge is given to a new run while the
       run list still holds it, so a run under the old blob joins the new one.
     - medium
     - A merged label stays reserved until the row that holds it has been read
       as the previous row.
     - ``blobs`` (the three-run pattern) against the model
   * - A clock tree sized at typical reaches about 90 ps at SS against the
       60 ps limit.
     - high
     - The SDC sets a 60 ps clock-path transition limit; the tree is built and
       repaired with the slow library.
     - clock-pin slew script at every corner and mode; sign-off ``clocks`` and
       ``electrical``
   * - Scan: one chain for a small domain beside fifteen long ones misses the
       balance by 94 flip-flops.
     - medium
     - Each domain gets its share of the sixteen chains, balanced within one
       flip-flop per domain.
     - floorplan and scan check on the stitched placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - A frame's last four rows are never a window centre, because the next
       frame's first lines read all stored rows as unwritten.
     - high
     - Taps are masked by the centre row's frame, so a frame's last rows are
       scored during the next frame's first lines; the settings epoch travels
       with the centre row.
     - ``frames`` (defect only in row 98 of a 100-row frame)
   * - Nothing realigns the reference after a late pixel or a core reset.
     - high
     - Both streams are tracked by frame, row and column; a reference pixel
       behind the camera is dropped, one ahead is held, a missing one is
       scored as zero difference; after reset both resume at a frame start.
     - ``refalign``
   * - An asynchronous reset assertion changes port gates and register inputs
       at an arbitrary point of the cycle.
     - high
     - Both assertion and release pass through the two-flop synchronizer.
     - ``resets``; sign-off ``crossings``
   * - Runs that merge need four table slots each, so a queue of about 63 runs
       builds up, and queue losses are not counted.
     - high
     - A merge updates only the alias table; merged entries are folded later
       in free slots; runs take the table first, so the four-entry queue
       cannot overflow (asserted).
     - ``blobs`` (runs at odd columns, then at even columns joining pairs);
       the queue assertion
   * - One frame can be scored with an old kernel and new thresholds.
     - high
     - The commit is taken at a frame start and copied in one cycle into the
       active bank; staging writes are refused while pending; the epoch
       travels with the pixels; status is set after the last stage reloads.
     - ``commit``
   * - After a short line, unwritten or shifted columns reach the score.
     - high
     - A short line marks every stored row unwritten and is not stored
       itself.
     - ``shortline``

Mutant survivors
----------------

Two mutants of the sign-off run change logic that no port can show. The
reasons are in the specification (sections Settings and commit, and Blobs).
Neither piece of logic is needed for the function, and removing it would be
an RTL change under the freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 30 15 25

   * - logic
     - why no port shows it
     - needed
     - removal
   * - Reset value of the active kernel, weights and thresholds in the
       register block (the mutant inverts one weight bit)
     - Each stage keeps its own reset copy and reloads only at a new epoch,
       which a commit brings after loading the whole bank from staging.
     - no; the active width's reset value is needed
     - saves the synchronous reset of 236 active-bank flip-flops; the
       interface's reset table then no longer holds for the bank's contents
   * - Joined flags of the second to fourth places of the previous-row queue
       in the run builder (the mutant sticks the third at 0)
     - A pixel touches only the first two places, and a run touched in the
       second place stands in the first at the next pixel.
     - no
     - saves three flip-flops and their select logic; the flags guard the
       queue if its read-ahead or depth ever changes

Both are kept. The saving is small, the bank's reset keeps the interface's
reset table true, and the flags guard the queue against a later change.

Found in the layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The scan-enable leaf groups, drawn when the chains are stitched, are
       pulled apart by the second global placement (up to 773 um, 0.751 ns
       against 0.32 ns).
     - high
     - The tree is drawn again from the final places ahead of repair, with
       no dont_touch on its nets.
     - sign-off ``electrical``; ``make scan-enable`` at every corner and mode
   * - Inner clock-tree wires of up to 95 um reach 63.9 ps at SS against the
       60 ps clock-path limit; the tree builder aims only its leaves.
     - medium
     - No tree wire longer than 50 um.
     - ``make clock-slew`` at every corner and mode
   * - Repair leaves the nets of ``test_mode`` and ``scan_en`` as they are,
       because mission mode holds them constant; sign-off finds 0.397 ns on
       the clock gates' test enables.
     - medium
     - Repair after placement sees both pins switching.
     - sign-off ``electrical`` in both modes
   * - The ``test_mode`` nets are repaired only on the placement's wire
       estimates; once the clock tree has placed the gates and the router
       drawn the wires, a single inverter drives four clock gates' test
       enables at 0.356 ns in the second outline.
     - medium
     - A second repair of slew and load on the global routes, with both pins
       switching, in both outlines.
     - sign-off ``electrical`` in both modes, on both outlines
   * - The power check counts each SRAM macro's own Liberty power (about
       3.0 mW of internal power and leakage) on top of the specification's
       figure, so the macros read 91.1 mW where the specification gives
       26.5 mW, and the small macros of the south band about seven times
       their power.
     - high
     - The sign-off reads a copy of each macro's Liberty without internal
       power and leakage, built at run time and compared with the kit's
       timing.
     - sign-off ``power`` and ``macros``; ``make macro-libs-selftest``
       (record "Macro power from the specification")
   * - The block uses 72% to 84% of the 3% IR-drop limit on VSS, leaving
       the chip's grid too little; the assumed chip straps feed VSS 40 um
       and VDD 20 um above the south edge.
     - high
     - The block's share is held to 1.5% a rail, with sources from the
       chip's M8 straps in VDD/VSS pairs every 40 um, which the integration
       notes require.
     - sign-off ``ir`` and the goal on ``ir_drop_pct``;
       ``make check-power-sources`` (record "The chip's share of the IR
       drop")
   * - The mean clock insertion differs between the outlines by up to 77 ps
       (``clk``) and 53 ps (``axil_clk``) at SS, and the two clocks of the
       second outline lie 104 ps apart, so a chip cannot take either outline
       with one tree.
     - high
     - Each tree is padded after its root buffer to one insertion, 460 ps
       at SS and 275 ps at FF within 15 ps, finished on the global routes.
     - sign-off goals on ``clock_arrival_*_ns``; ``make clock-skew``;
       ``make views-insertion`` (record "One clock insertion for both
       outlines")
   * - The scan chains are numbered by position, so the ``axil_clk`` chain
       is chain 7 in the base outline and chain 8 in the second, and the
       chip's test access and patterns would differ.
     - medium
     - The map of index, domain and length is fixed in the pin table and
       stitching follows it.
     - the floorplan check's ``scan/chain[i]`` items and its second-outline
       bad case (record "The scan chain map")

Release 1.2 plan
----------------

The plan for MIN_AREA as an ECO on the routed layouts of release 1.1 was
reviewed once before the patches were written. The covers below are runs of
release 1.2 (commit 5a7c51d). Its patched bench is now the design's bench,
and its ECO levels and chain table stay in that commit.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - MIN_AREA kept per epoch and chosen by the blob's 8-bit frame index: a
       commit of 16 at frame 1 and none at frame 2 lets a 5-pixel blob of
       frame 2 that closes after frame 3's first row take the older copy (0)
       and be reported, and an index stored per epoch aliases after 256
       frames.
     - high
     - Two copies rotated at every frame start, *current* reloaded only at a
       new epoch, *current* for the newest frame's blobs and *previous* for
       the rest; the specification gives the shortest frame (two scored
       rows).
     - the patched bench's ``frames`` (frames 253 to 19 across the wrap,
       the commit at frame 1, two-row and one-row frames back to back),
       ``blobs`` and ``resets``, in the ECO levels' ``bench``
   * - About 8 ``axil_clk`` and 26 ``clk`` flip-flops are added, and
       stitching by proximity would give the longer chains to other indexes
       in the two outlines.
     - medium
     - One ECO chain table for both outlines (eco/min_area/chains.csv), which
       the stitch follows and the floorplan check compares; the new lengths
       are stated in the integration notes as a change to the pins'
       contract.
     - the floorplan check's ``scan/eco chain table`` and ``scan/chain[i]``
       items on both ECO layouts and its bad chain table
       (``make eco-check-floorplan-case``); ``make scan-shift``
   * - Own goals that the router breaks: sign-off counts every net whose
       shapes changed, and the router also moves neighbours and clock
       trunks, so a bound taken from the patch fails; moved wires can take
       the hold margin of untouched paths, and an upsized start cell can be
       legalized onto a neighbour.
     - medium
     - The bound on nets rerouted comes from a trial ECO on a copy, with a
       margin; hold repair may act on any net whose wires changed; only new
       cells are sized (no start cell is listed).
     - the ECO levels' goals on ``nets_rerouted``, ``cells_moved`` and
       ``cells_resized``; the ECO stage's report, which fails on a moved or
       resized start cell
   * - The open tools cannot read the layout tool's database, and ``make``
       rebuilds the final folder, so neither can be the ``[frozen]`` start.
     - medium
     - The release DEF is kept aside (build/OUTLINE_eco/start) before the
       ECO runs and named as the start.
     - sign-off ``frozen`` on both ECO levels

Release 2.0 plan
----------------

The plan for release 2.0 (new base layers, MIN_AREA in the RTL, spare
cells for later metal changes) was reviewed once, with the requirements and
the whole plan, before any of it was built. The covers below were run in
the working build of release 2.0; the release's own runs are in its run
records.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The plan's clusters of two spare flip-flops every 60 um of height
       give about 34 clusters, one beside ``u_csr`` and one to three in the 55 um south
       band, while channels A and B take about 22. A change like MIN_AREA
       (8 ``axil_clk`` and 8 ``clk`` flip-flops beside ``u_csr``, 16 or more
       beside ``u_blob``, an 8-bit compare and a 16-input OR) would gather
       its flip-flops two at a time over 240 um. The ID's revision, folded
       into the read mux, has no metal path at all.
     - high
     - The spare set is sized from that change, within about 30 um of its
       loads: dense clusters of 6 to 8 flip-flops beside ``u_csr`` (both
       clocks) and every 30 um in the south band, fewer in channels A and B.
       The ID's low byte comes from kept tie cells.
     - Revision: ``make revision-test`` and the ID read of the bench's
       ``resets`` run. Spares: the floorplan check compares all 31 clusters
       with the spare table in both outlines and counts the flip-flops of
       the MIN_AREA change within 30 um of ``u_csr`` and ``u_blob`` (12 of
       each clock and 16), and rejects the bad case tests/floorplan/spares_bad
       on all ten of its faults (run record "Spare cells in the base
       layers"). The metal-only trial of a change of that kind is listed
       under the third finding.
   * - Spare flip-flops on no chain change the scan contract at every metal
       change. Stitching a used spare lengthens a chain already at the
       longer balanced length, needs a scan-enable tap and must pick the
       same index in both outlines, each stitched by its own placement. A
       used spare left unstitched passes a check that skips spares by name.
     - high
     - Every spare flip-flop is stitched now (data input tied low) and
       counted in the chain map and the balance, and the scan check drops
       its exclusion by name.
     - The chain map counts the 136 spare flip-flops (flow/pins.csv), the
       floorplan check's chain items pass in both outlines, and ``make
       scan-shift`` shifts through all sixteen chains (13,107 flip-flops, the
       longest chain 847). No check leaves spares out by name. A copy of the
       placed DEF of ``pqi`` with ``spare_csr_west_0`` taken off its chain
       failed "every scan flop on a chain" and chain 2's length (846
       flip-flops for the table's 847).
   * - The ECO engine adds cells into free sites, replaces fill, buffers
       touched nets and resizes listed cells, and none of its steps maps
       logic onto spare cells, so a late change made with it changes the
       base layers.
     - high
     - A metal-only mode: no instance added, removed, moved or resized
       (fill included), logic and hold buffers taken from the spare table by
       query, and a list of used spares. A metal change's sign-off level
       keeps ``base_layers`` in ``[frozen]``.
     - The trial of record "The frame mark, a metal-only trial": an 8-bit
       register with its compare beside ``u_csr`` and revision 0x03 went into
       a copy of the release layout of ``pqi`` on 108 spare cells, with no
       cell added, moved or resized and no fill changed. The trial level's
       frozen check found base layers, pins and outline unchanged, with one
       cell counted as removed (the old revision tie, left unconnected),
       which stays open there. The engine's self-test rejects a metal-only
       edit list that removes a cell, one that needs a master no cluster
       holds and one that leaves a spare input open.
   * - About 1,600 LVT spare cells counted as cells let the functional
       logic reach about 33% SLVT while the share reads 32%.
     - medium
     - The SLVT limit is held on the functional cells, and the share with
       the spares counted is reported beside it.
     - ``make vt-share`` holds 32% on the functional cells and reports the
       share with the spares beside it, unjudged. A copy of the final DEF of
       ``pqi`` with 13,964 functional LVT cells swapped to SLVT failed at
       32.29% of the functional cells, where the share with the spares read
       31.83%.
   * - A lock that holds release 1.2's bench after the fold fails the lock
       check of a rebuild of release 1.2 from its own commit, whose tb/
       holds release 1.1's bench (release 1.2's was a patch).
     - medium
     - The bench and the cases are not locked during this release. The
       limits are unchanged, so every release rebuilds against the same
       lock.
     - Sign-off's lock check, a step of ``make ci``, compares the limit
       files with the lock, which holds no bench or case file. The limit
       files are unchanged since commit 5a7c51d.

The review found the core size, the east strip of the second outline and
the area of the spare cells sound.

Release 2.1 plan
----------------

The plan for release 2.1 (the record sequence number, in metal alone on the
release 2.0 layouts) was reviewed once, with the requirements, the whole
plan and the design as released. The covers below ran in the working build
of release 2.1 and again in the release checkout of e0ea1a5, in ``make
signoff`` of each outline, with the same results (records "Release 2.1,
pqi" and "Release 2.1, pqi_rev2").

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - An old revision tie left on its net breaks the revision: either the
       read mux keeps reading it, or the net has two drivers. A tie taken
       off every net leaves the netlist, and the frozen check counts a
       removed cell.
     - high
     - The old tie stays placed, its output on a stub net of its own with
       no load. The floorplan check accepts that and fails a layout whose
       old tie still reaches the read mux.
     - The ECO stage writes the stub net (``..._u_tie_stub``), and sign-off's
       frozen check counts no cell removed in either ECO level. ``make
       eco-check-floorplan-case`` moves the read mux onto the stub net of a
       copy of the final DEF, and the check fails it on the revision item
       ("the old tie ... still reaches u_csr._4853_/A3").
   * - An 8-bit SEQUENCE hides a loss of 256 records: 64 records fill the
       FIFO, 256 more are dropped, and the next record follows its
       predecessor with no gap.
     - high
     - Bits 62:56 carry a 7-bit SEQUENCE and bit 63 a LOSS flag that any
       drop since the previous record sets.
     - The ``sequence`` run drops exactly 128 records with ``rec_tready``
       low and sees LOSS on the next record, whose SEQUENCE shows no gap.
       The bench fails a design that never sees a drop (``make
       eco-sim-selftest``, case ``drops_unseen``).
   * - A drop and a beat-1 write in one cycle lose a count: a record
       accepted at a count of 63 writes beat 1 in the cycle in which a close
       issued two cycles earlier is dropped.
     - high
     - Writes are counted on the beat-1 write and drops on the registered
       overflow event, which follow from one FIFO count with opposite
       conditions, and an assertion checks that they never meet.
     - The assertion ``write_and_drop_apart`` in ``pqi_recout`` holds in
       every run of the patched bench, and it fails the case
       ``drop_decided`` of ``make eco-sim-selftest``, which takes the drop
       where it is decided. The specification (section Record sequence)
       gives the argument.
   * - A set compare of records cannot check SEQUENCE: blobs that close
       after one row leave in an order that the model does not fix, and the
       dropped records of the overflow runs are unknown.
     - medium
     - The set compare masks bits 63:56, and SEQUENCE and LOSS are checked
       along the stream, with one run that drops at least 128 records.
     - Every run of the patched bench checks the stream (first record 0
       without LOSS, previous plus one without LOSS) and, at its end, the
       next SEQUENCE against RECORDS + FIFO_OVERFLOW modulo 128. The bench
       fails the released RTL (case ``released``).
   * - The spare cells near the record FIFO barely hold the change, and at
       FF the path to the macro's write-data pins leaves about -4 to +8 ps
       of the macro's 50 ps hold before skew.
     - medium
     - Map the patch first and compare its need by master with the free
       spares within 40 and 70 um, budget a spare hold buffer for each of
       the eight pins, time the wires to the second and third clusters at
       SS, and correct the spare table of the next base layers.
     - ``make eco-supply`` before layout (run record "The record sequence
       change, mapped before layout"): 66 cells, 20 short within 70 um,
       flip-flop to pin at FF -19.0 to +16.6 ps, wires 23.0 and 41.4 ps at
       SS to ``south_4`` and ``south_3``. The specification's section Spare
       cells gives the correction. Neither layout took a hold buffer: the
       worst hold through the used spares at FF is +17.7 ps (``pqi``) and
       +20.8 ps (``pqi_rev2``), both at the write-data pins (records
       "Release 2.1, the ECO on pqi" and "Release 2.1, the ECO on
       pqi_rev2").
   * - The trial cannot be rebuilt from 5cc7d07, which holds neither its
       change nor its level nor the engine's metal mode.
     - low
     - The trial is rebuilt from 080703f.
     - The level ``pqi_trial`` and eco/frame_mark/ left main in 2569bfe, and
       the README and the release history name 080703f for the trial.

Release 3.0 plan
----------------

The plan for release 3.0 (the seven-tap derivative ``pqi7`` in an outline of
its own, and new base layers of both nine-tap outlines with revision 3 in
the RTL) was reviewed once, with the requirements, the whole plan with that
section under review, and the design as released. The covers below ran in
the working build.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The nine-tap chain map cannot stay release 2.0's: the fold turns
       spare flip-flops of release 2.1 into synthesized ones, and the
       stitch stops on the count after global placement.
     - high
     - The chains keep their scan pins, indexes and domains, and their
       lengths are cut again from the folded netlist. The plan counted
       12,706 ``clk`` flip-flops (one chain of 848, fourteen of 847). The
       folded synthesis drops 16 bits that nothing reads any more
       (``push_record[127:120]`` in the feature table and
       ``high_word_q[63:56]`` in the record output, whose place SEQUENCE
       and LOSS take on the way into the FIFO) while it adds the 8 of
       ``sequence_q`` and ``loss_q``, so the domain holds 12,690 with the
       spares in fifteen chains of 846, and a pattern loads in 846 shift
       cycles.
     - ``scripts/pin_table.py --base`` on the floorplan of ``pqi`` (commit
       f803ecd), the floorplan check's chain items on both nine-tap
       layouts (each chain as in the pin table), and the own scan shift
       check (16 chains, 13,099 flip-flops, the longest chain 846). The
       integration notes give the change for the chip's scan patterns.
       The mends of section Found at the ports add 82 ``clk`` flip-flops,
       and the chains were cut again: seven of 852 and eight of 851, with
       chain 7 (``axil_clk``) of 409, 13,181 in all, and a pattern loads
       in 852 shift cycles (``pqi7``: 767 and 766, 373, 11,869, 767).
   * - The derivative's south band is too narrow for its five small macros
       in one row west of the east strip.
     - high
     - Where one row leaves too little room west of the run lists, the
       macro script stands them over the feature-table halves, 5.4 um
       above them, with the record FIFO at the east end nearest the
       record pins. In that taller band the south spare row stands 15 um
       above the small macros, so that the blob extractor keeps 16 spare
       ``clk`` flip-flops within 30 um.
     - The floorplan log of ``pqi7`` ("run lists over the feature table,
       64.266 um free west of it (one row would leave 11.042 um)"), run
       record "The floorplan of pqi7, judged at placement and global
       route", and the floorplan check on ``pqi7`` (small macros in the
       south band, record FIFO nearest the record pins, spares near
       ``u_blob``: 16 of 16 after 8 at mid-height), 76 of 76 items.
   * - A seven-tap bench of its own with a thirteenth run fails the design
       check of ``pqi7``.
     - medium
     - ``pqi7`` runs the design's twelve runs, built at seven taps, against
       the model's seven-tap cases in tests/cases7/, and the
       kernel-length cases lie inside them.
     - Sign-off's design check of ``pqi7`` (12 runs, at most 12) and its
       bench, coverage and mutant checks in CI; the verification plan,
       section Kernel length, names the run that fails a copy of the RTL
       with each kernel-length rule broken, at both lengths.
   * - The new locked limits file breaks the lock check of every older
       release's rebuild.
     - medium
     - The rebuild first copies main's ``signoff/*.limits.toml`` into the old
       checkout, which adds only signoff/pqi7.limits.toml, and the README's
       rebuild steps say so.
     - A clean checkout of e0ea1a5: ``signoff run signoff/pqi.toml --only
       lock`` fails on "1 of 3 locked files are missing or changed:
       signoff/pqi7.limits.toml", and passes (2 of 2) after the copy,
       which leaves ``git status`` with that one new file.
   * - CI with two levels in series runs over its aim.
     - low
     - ``pqi`` and ``pqi7`` run side by side in CI, each with four threads
       and a log of its own.
     - Run record "CI with two levels side by side": 485 s on a clean clone
       of 5d6b9c0.

Also noted for the designers: the coefficient addresses keep a spacing of
five registers per channel at seven taps. The ``commit`` and ``resets``
runs write and read the *c4* addresses at both lengths, and a copy of the
RTL with a spacing of four failed the seven-tap bench (the register block
answered a write to 0x070 with SLVERR).

Found at the ports
------------------

Driving the RTL of the third freeze at its ports, at both kernel
lengths, against the specification and the interface found the faults
below. Each mend changed the reset rules or the clocking contract as well as
the RTL, so each was worked through the cases of the finding before the
layout. The covers ran in the working build and in the release build.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - ``rst_n`` alone for 6 edges, with the reference holding its frame
       start and the camera's frame start inside the reset or at the first
       two edges after it, or with the reference's next frame start
       already in the FIFO: every later frame is paired with the reference
       of the frame before or after it until the next reset.
     - high
     - The trackers, the reference FIFO and the register behind
       ``ref_ready`` run on through ``rst_n`` alone, so the camera's frame
       starts in the reset are counted and the FIFO keeps what it holds.
       Only both resets low at one edge clear them. ``ref_ready`` rises
       with the synchronized reset, so a frame start at the third edge is
       paired from its first pixel.
     - ``align_release``, ``align_inside``, ``align_ahead`` and
       ``align_third`` at both kernel lengths; ``resets`` for the full
       reset
   * - Both resets together in mid-traffic, where one stream loses a frame
       start and the other keeps it, still leave the streams a frame
       apart. No rule at the ports can tell a reference one frame late from
       one that lost its frame start to an emptied FIFO.
     - medium
     - None in the RTL. Both resets together are for power-up or a restart
       with both streams stopped at a frame boundary (specification,
       section Resets).
     - The specification's section Resets; no run
   * - A power-up whose resets never overlap (``axil_rst_n`` alone, then
       ``rst_n`` alone) leaves the stream alignment in the state it powered
       up in, since ``rst_n`` alone keeps it. Camera pixels may then count
       in REF_MISSING and ``ref_ready`` may stay low until both resets are
       low together.
     - high
     - None in the RTL, which must keep the alignment through ``rst_n``
       alone. At power-up both pins must be low together for at least 2
       ``axil_clk`` cycles, and the pairing is undefined until they have
       been (specification, section Resets; integration notes, section
       Resets).
     - The specification's section Resets, which derives the overlap from
       the synchronizers; no run
   * - A frame of more than 65,536 rows: past row 65,535 the saturated rows
       compare the next line's references behind the camera, so they are
       dropped. A reference four frames behind compares as current.
     - high
     - The trackers keep an 8-bit frame count and a 16-bit wrapping row,
       compared as signed differences. The record's row still saturates.
     - ``rowwrap`` and ``refstall`` at both kernel lengths
   * - A line of one or two pixels right after a blob whose last run ends
       in the last column: the next blob's first run takes the label of
       the blob two rows above, and is reported split.
     - high
     - Each run carries a 3-bit row tag, and every match of a labeller
       result, queue entry, held join or run-list write compares it.
     - ``shortline`` at both kernel lengths
   * - A chip that delivers ``clk`` 19 ps after ``axil_clk`` breaks hold on
       crossings of ``pqi_rev2``, and nothing says how far apart the pins
       may be.
     - high
     - The pins may be 15 ps apart either way. Every path between the two
       clocks carries 15 ps more setup and hold uncertainty in both
       directions, in the layout's repair and in sign-off.
     - The sign-off's slack check in every whole run; ``make clock-skew``
       gives the crossing slacks (integration notes, section Clocks)
