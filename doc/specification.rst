Print-defect scoring unit: specification
=========================================

The print-defect scoring unit (``pqi``) compares one 4,096-column segment of
a web-press camera with the expected image and reports each visible defect as
a 128-bit blob record. It takes one camera pixel per core cycle. A chip
carries twelve copies side by side, one per segment, so the outline, the pin
sides and the port budgets are set by the neighbours. The block is hardened
flat in ASAP7 at 1.08 GHz, in two outlines: ``pqi`` and ``pqi_rev2``, which
has its east edge moved west.

Ports, the register map and every case where two requests meet are given in
the interface description ("Print-defect scoring unit: interface"). This document gives the
function, the pipeline, the memories, the clocking and the floorplan, with
the sizes and margins derived.

Seven-tap derivative
--------------------

``pqi7`` is a derivative of the block with a seven-tap kernel
(``KERNEL_TAPS`` = 7) in place of the nine-tap one. It is built from the same
RTL files, in which a define picks the kernel length per level
(``PQI_KERNEL_TAPS``, 9 when it is not set) and another, ``PQI7``, names the
top module ``pqi7``. The module name is spelled out for each level rather
than taken from a define, because the mutant check finds the top module by
its name in the RTL text. Its netlist and views are named ``pqi7`` too. The
shorter kernel needs two stored rows fewer, so the line buffer has four
macros fewer (section Memories). The clocks, the ports and their budgets,
the register addresses and every other behaviour are those of ``pqi``.
Software tells the two apart by the ID (section Revision). In ``pqi7`` the
registers of the fifth coefficient read as zero (interface, section
Register map).

Where a figure below depends on the kernel length, the section gives the
value for ``pqi7`` beside the nine-tap one, mostly in a table with a column
for each length. A figure that is derived from the RTL is marked as such.

Operation
---------

Two aligned streams enter, both calibrated XYZ at 12 bits per component:
the scanned sheet from the camera front end (``cam_``, valid only) and the
expected image from the reference decompressor (``ref_``, valid and ready).
For each camera pixel the block

1. subtracts the reference pixel and applies a fixed opponent-colour
   transform, giving 13-bit luminance (L), red-green (RG) and blue-yellow
   (BY) differences,
2. filters each channel with a separable, symmetric 9-tap contrast-sensitivity
   kernel, vertically over nine rows and then horizontally over nine columns
   (seven rows and seven columns in ``pqi7``),
3. forms a weighted sum of squares of the three filtered channels, the pixel
   score, and compares it with a low and a high threshold,
4. joins pixels at or above the low threshold into runs and runs into blobs
   (8-connected across rows), accumulating area, bounding box and summed score,
5. sends a 128-bit record for each blob that closes, holds at least one
   pixel at or above the high threshold and covers at least MIN_AREA pixels.

The web moves at 305 m/min and the camera has 1,200 dpi, which gives a line
rate of 240 kHz. At 1.08 GHz that is 4,500 core cycles per line for 4,096
pixels, so the camera is idle for at least 404 cycles of every line.

The settings (kernel, weights, thresholds, active width, minimum area) are written over a
32-bit AXI4-Lite port into staging registers and take effect at the next
frame start after software sets the commit bit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk``
     - 0.926 ns (1.08 GHz)
     - pin ``clk``
     - the whole pixel pipeline, blob extractor, record output, counters,
       active settings
   * - ``axil_clk``
     - 1.852 ns (540 MHz)
     - pin ``axil_clk``, the chip's divide-by-two of ``clk``
     - AXI4-Lite slave and staging registers

``axil_clk`` rises with every other rising edge of ``clk``. The constraints
define it as a clock generated from ``clk`` with a division of two, so every
path between the two domains is a synchronous, timed path and no
synchronizer is used. The chip balances the two pins to within 15 ps of
each other, either way, and the constraints time every crossing at both
ends of that range (integration notes, section Clocks). In the ``shift``
mode both pins carry the 100 MHz scan clock.

A signal that crosses from ``axil_clk`` to ``clk`` is held for two ``clk``
cycles. Every such pulse (a counter clear, a commit request, a status clear)
is turned into a single ``clk`` pulse by its rising edge. This needs at least
one ``axil_clk`` cycle between two pulses of one kind, which the AXI4-Lite
slave guarantees because a write takes at least three ``axil_clk`` cycles.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk``
domain. Both are active low and asynchronous at the pins. Each passes through
a two-flop synchronizer in its own domain that synchronizes both assertion
and release, so every register, clock-gate enable and port gate sees a
reset that changes only after a clock edge. All other registers have a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.
In ``test_mode`` the synchronizer is bypassed and the pin drives the
domain's reset directly, so that scan can control it.

Every outgoing ready and valid (``ref_ready``, ``rec_tvalid``,
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``,
``axil_rvalid``) is the AND of its register and the domain's synchronized
reset. In the cycle after the synchronizer asserts, the port therefore shows
no handshake, and the next edge resets the logic behind it. A handshake at an
edge before that is taken by logic that is not yet in reset.

A clock gate whose registers have a reset value has the domain's reset ORed
into its enable, so the gated registers see the reset edge.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - reset
     - minimum low time
     - resets
     - what the other domain sees
   * - ``rst_n`` alone
     - 6 ``clk`` cycles (3 ``axil_clk`` cycles)
     - pixel pipeline, line-buffer row flags, blob tables, record FIFO,
       counters, commit request and status, active settings (to their reset
       values), frame and epoch counters, SEQUENCE and LOSS, but not the
       stream alignment
     - AXI4-Lite stays responsive. Counters read 0, STATUS reads 0. Staging
       registers keep their values.
   * - ``axil_rst_n`` alone
     - 6 ``axil_clk`` cycles (12 ``clk`` cycles)
     - AXI4-Lite slave state, staging registers (to their reset values)
     - The pipeline runs on with its active settings and counters keep
       counting. A commit request that is pending and not yet taken is
       cancelled. A commit already taken completes with the settings it took.

The minimum lengths cover the two synchronizer stages, one edge that resets
the logic and the slower clock of the pair, with margin. Either reset may be
asserted at any time, alone or with the other, and each then behaves as
above. The stream alignment is cleared only where the two overlap (see
below), so a power-up must bring both low together.

The stream alignment is what the input stage needs to pair the two streams:
the position trackers of the camera and the reference, the reference FIFO and
the register behind ``ref_ready`` (section Input stage). It runs on through
``rst_n`` alone. While ``rst_n`` is low, ``ref_ready`` is low and camera
pixels are not processed or counted, but the camera tracker follows every
pixel and frame start, and FIFO heads behind the camera are dropped as usual.
After the release the reference goes on from the position where it stopped,
and the camera tracker has counted every frame start in the meantime, so no
camera pixel is paired with another frame's reference. A camera pixel whose
reference was lost to the reset counts in REF_MISSING and is scored as a zero
difference.

Counting from the first rising ``clk`` edge at which the ``rst_n`` pin is
high again, the pipeline takes the first ``cam_sof`` that is at the pins at
the third edge or later. The rest of a frame that starts earlier is dropped
without being counted. ``ref_ready`` rises with the synchronized reset, so a
reference pixel can also be taken from the third edge on, and a frame whose
``cam_sof`` comes at that edge is paired from its first pixel.

Only both resets together clear the stream alignment, when the synchronized
``rst_n`` and ``axil_rst_n`` are low at the same ``clk`` edge, as at
power-up. The ``clk`` domain reads the ``axil_clk`` reset over a timed path.
After such a reset each stream is ignored until its next frame start
(``cam_sof``, ``ref_sof``), and both frame counts start again at 0.
Reference pixels before the first ``ref_sof`` are accepted and discarded. A
frame start that one stream loses to both resets while the other keeps it
leaves the streams a frame apart, so both resets together are meant for
power-up or for a restart with both streams stopped at a frame boundary.

At power-up both reset pins must be low together for at least 2
``axil_clk`` cycles (4 ``clk`` cycles). Until both resets have been low
together, the pairing of the two streams is undefined: the trackers, the
reference FIFO and the register behind ``ref_ready`` hold the state they
powered up in, ``rst_n`` alone does not set them, camera pixels may count in
REF_MISSING and ``ref_ready`` may stay low. The overlap follows from the
synchronizers. ``rst_n`` is low in the ``clk`` domain from the second
``clk`` edge after the first edge that samples it low. ``axil_rst_n`` is
first sampled at an ``axil_clk`` edge up to 2 ``clk`` cycles after the pin
falls, and is low in the ``clk`` domain from the third ``clk`` edge after
that. An overlap of more than 3 ``clk`` cycles therefore brings both
synchronized resets low at one ``clk`` edge, whatever the phase of the pins.
A power-up that holds both pins low for the minimum length of
``axil_rst_n`` (6 ``axil_clk`` cycles) meets it.

Pixel positions
---------------

The camera stream is tracked by a frame index, a row and a column:

* A pixel with ``cam_sof`` starts a new frame: row 0, column 0, frame index
  one higher (the first frame after reset has index 0). ``cam_sof`` implies
  ``cam_sol``.
* A pixel with ``cam_sol`` (and not ``cam_sof``) starts the next row at
  column 0.
* Any other pixel is the next column of the current row.

Rows count up to 65,535 and then stay there. The frame index is 8 bits and
wraps. These are the positions that the records carry. The reference stream
is tracked alike from ``ref_sof`` and ``ref_sol``. For pairing, the input
stage keeps positions of its own, whose frames count from the last time both
resets were low and whose rows wrap (section Input stage).

A line is expected to hold exactly the active width of pixels (register
ACTIVE_WIDTH, even, 16 to 4,096). When a line ends (at the next ``cam_sol``)
with another length, the line-length counter counts it once:

* Pixels beyond the active width are dropped. The rest of the line is
  processed normally.
* A short line is processed as far as it goes. At its end every stored row
  of the line buffer is marked unwritten, and the short line itself is not
  stored, so the vertical window restarts with the next line.

``cam_valid`` may be low for any number of cycles, inside a line or between
lines.

Input stage (``u_input``)
-------------------------

The reference FIFO holds 8 pixels with their positions. ``ref_ready`` is
registered and is high when the FIFO has room for the pixels that may
arrive before the register updates. For each camera pixel inside a frame, the
FIFO head is compared with the camera pixel's position:

* equal: the head is popped and used,
* behind the camera (an earlier frame, or the same frame and an earlier row
  or column): the head is popped and dropped, and the camera pixel has no
  reference,
* ahead, or the FIFO is empty: nothing is popped, and the camera pixel has no
  reference.

Each stream's tracker counts frames in 8 bits and rows in 16 bits, both
wrapping, and columns up to one past the widest line. The head and the
camera pixel are compared by frame first, then by row and then by column, and
frames and rows as signed differences. A reference on time is therefore
paired at every row of any frame, and a head up to 127 frames behind, or up
to 32,767 rows behind in the same frame, is taken as behind. Any decompressor
falls back by far less than that. A head further behind would be taken as
ahead. In every cycle, with or without a camera pixel, a FIFO head at or
behind the position of the last camera pixel is popped and dropped, so a
reference that fell behind catches up during the camera's idle cycles. At
most one pixel leaves the FIFO in a cycle, and a camera pixel beyond the
active width counts as a cycle without one. The trackers, the FIFO and
``ref_ready`` run on through ``rst_n`` alone (section Resets). Pixels beyond
the active width are not compared and never count as missing. A camera
pixel with no reference counts once in REF_MISSING and is scored as a zero
difference, so a reference pixel that arrives late is dropped.

The differences are formed per component, each 13-bit signed:
:math:`dX = X_{cam} - X_{ref}`, and likewise for Y and Z, with X in bits 35:24,
Y in 23:12 and Z in 11:0 of the data word. The opponent transform is fixed,
in units of 1/256:

.. list-table::
   :header-rows: 1

   * - channel
     - dX
     - dY
     - dZ
   * - L
     - 71
     - 184
     - -27
   * - RG
     - -115
     - 74
     - -20
   * - BY
     - 22
     - -151
     - 128

Each channel is ``sat13((a*dX + b*dY + c*dZ + 128) >>> 8)``, where ``>>>`` is
an arithmetic shift and ``sat13`` limits to -4,096 to 4,095. The
coefficients are those of the usual opponent space for colour difference
metrics, rounded to 1/256.

Line buffer (``u_linebuf``)
---------------------------

The line buffer stores the last eight rows of the three channels (39 bits a
column), one row fewer than the kernel has taps. Slot *k* (0 to 7) holds row
*r-1-k* while row *r* arrives. Each slot is split into an even and an odd
bank by column parity, which gives 16 single-port macros of 2,048 x 39 (12
in ``pqi7``); the word address is the column divided by two.

.. list-table:: Line buffer and vertical window by kernel length
   :header-rows: 1

   * - item
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - ``KERNEL_TAPS``, ``KERNEL_HALF``
     - 9, 4
     - 7, 3
   * - stored rows (``STORED_ROWS``)
     - 8, slots 0 to 7
     - 6, slots 0 to 5
   * - taps
     - *t0* (row *r*) to *t8* (row *r-8*, slot 7)
     - *t0* (row *r*) to *t6* (row *r-6*, slot 5)
   * - centre
     - *t4*, row *r-4*, slot 3
     - *t3*, row *r-3*, slot 2

At each column the bank of that parity reads every slot. The read data
is registered at the macro pins. The bank then writes back the shifted word
in its first free cycle after the read data is registered: the new row into
slot 0, and the read register of slot *k* into slot *k+1*. Because
consecutive columns alternate banks, one bank is read at most every other
cycle, so the write lands two or three cycles after the read and the read
register holds its word until then. No macro reads and writes in one
cycle; an assertion in the wrapper checks this.

Each slot carries, for its whole row, a written flag, the row number, the
frame index and the settings epoch. At the end of each complete line the
flags shift with the rows. After reset every slot is unwritten. A frame start
that takes a commit with a new active width also marks every slot
unwritten, because the stored rows do not cover the new width; the last four
rows of the frame before it are then not scored.

The vertical window for row *r* has taps *t0* (row *r*, the current input)
to *t8* (row *r-8*, slot 7). Its centre is *t4*, row *r-4* (slot 3). A tap
is used only if its row is written and belongs to the same frame as the
centre; otherwise it reads as zero difference. The window produces output
only when the centre slot is written. So the first four rows of a frame are
scored with zero taps above them, and the last four rows of a frame are
scored while the first four lines of the next frame arrive, with zero taps
below them. Rows written before a frame start are never mixed with the new
frame's rows, and power-up contents never reach a score.

In ``pqi7`` each of these edge counts of four rows or lines is three
(``KERNEL_HALF``). For example, the last three rows of a frame before a width
change are not scored, and the first three rows of a frame are scored with
zero taps above them.

Vertical filter (``u_vfilter``)
-------------------------------

Each channel has its own kernel of five coefficients *c0* (centre) to *c4*,
12-bit signed, in units of 1/1,024. In ``pqi7`` it has four, *c0* to *c3*.
The same kernel serves the vertical and the horizontal filter of that
channel. With *t0* to *t8* the masked taps,

.. math::

   S_V = c_0 t_4 + \sum_{k=1}^{4} c_k (t_{4-k} + t_{4+k})

and ``V = sat15((S_V + 512) >>> 10)``, limited to -16,384 to 16,383. In
``pqi7``, with *t0* to *t6* the masked taps,

.. math::

   S_V = c_0 t_3 + \sum_{k=1}^{3} c_k (t_{3-k} + t_{3+k})

The folded sums are 14 bits, the products 26 bits and the sum 29 bits at
both lengths. The seven-tap sum has one product fewer.

Horizontal filter (``u_hfilter``)
---------------------------------

The horizontal window holds the last nine vertical outputs of each channel,
in stream order, with their row. Its centre is the fifth. A tap is used only
if it lies in the same row of the same frame as the centre; otherwise it
reads as zero. So the columns beyond both ends of a row read as zero, and
the last four columns of a row leave the window as the next row's first four
pixels arrive. In
``pqi7`` the window holds the last seven outputs with the fourth as its
centre, and the last three columns of a row leave as the next row's first
three pixels arrive.

.. math::

   S_H = c_0 v_0 + \sum_{k=1}^{4} c_k (v_{-k} + v_{+k})

and ``H = sat15((S_H + 512) >>> 10)``. In ``pqi7`` the sum runs to *k* = 3.
The folded sums are 16 bits, the products 28 bits and the sum 31 bits at
both lengths.

Reset kernel
------------

After ``axil_rst_n`` the staging kernel of every channel is *c0* = 1,024 with
every other coefficient 0. After ``rst_n`` the active bank and the filters'
own copies hold the same kernel. A commit that writes no coefficient
therefore installs it.

The value comes from the kernel's DC gain. A flat field of value *t* leaves
one filter pass as

.. math::

   V = \frac{c_0 + 2 \sum_{k=1}^{h} c_k}{1024} \, t

with *h* = ``KERNEL_HALF``. The separable kernel makes two passes with the
same coefficients, vertically and then horizontally, so its gain is the
square of that. A kernel of unit gain therefore has
:math:`c_0 + 2 \sum c_k = 1024`. The reset kernel spreads nothing, so the
whole gain sits in the centre coefficient: *c0* = 1,024 and every other
coefficient 0. Each pass then gives ``sat15((1024 t + 512) >>> 10)`` = *t* for
every centre value *t*, 13-bit in the vertical filter and 15-bit in the
horizontal, so the score is formed from the differences themselves.

The same method gives the seven-tap reset kernel. Only the centre carries
gain, and the coefficient that seven taps drop (*c4*) is zero at nine taps
too.

.. list-table:: Reset kernel by kernel length
   :header-rows: 1

   * - item
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - coefficients per channel (``KERNEL_COEFS``)
     - 5, *c0* to *c4*
     - 4, *c0* to *c3*
   * - reset kernel, every channel
     - *c0* = 1,024, *c1* to *c4* = 0
     - *c0* = 1,024, *c1* to *c3* = 0
   * - DC gain of one pass
     - (1,024 + 2 x 0) / 1,024 = 1
     - (1,024 + 2 x 0) / 1,024 = 1
   * - DC gain of the separable kernel
     - 1
     - 1

Filter pipeline
---------------

Both filters use one ``pqi_fir_channel`` per colour channel, with six
register stages from its taps to its result: the fold of the symmetric taps,
the two stages of the multiplier (partial products, then their weighted
sum), two stages of adder tree, and the shift by ten with the saturation.
The tree's first stage adds the products in groups of up to four, and its
second adds the group sums and the rounding constant 512.

The tree takes one pipeline stage per two adder levels, and a group of four
products is exactly two levels. Counted alone, five products need three
levels and four products need two, which would leave the seven-tap tree
with one stage. The rounding constant is an operand of the tree as well,
though, so the sums have six and five operands, three levels each, and both
lengths take two tree stages. At seven taps the second stage adds only the
constant to the one group sum.

.. list-table:: Adder tree by kernel length
   :header-rows: 1

   * - item
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - products per sum
     - 5
     - 4
   * - operands with the rounding constant
     - 6
     - 5
   * - adder levels of a balanced tree
     - 3
     - 3
   * - first tree stage
     - the products of *c0* to *c3* in one group (two levels), that of *c4*
       alone
     - the products of *c0* to *c3* in one group (two levels)
   * - second tree stage
     - two group sums and 512 (two levels)
     - one group sum and 512 (one level)
   * - tree stages
     - 2
     - 2
   * - register stages per filter
     - 6
     - 6
   * - group sum and sum, vertical
     - 28 and 29 bits
     - 28 and 29 bits
   * - group sum and sum, horizontal
     - 30 and 31 bits
     - 30 and 31 bits

These figures are derived from the RTL (``pqi_fir_channel``, ``pqi_mult``,
``pqi_vfilter`` and ``pqi_hfilter``), not measured. Note that the position
pipelines beside the filters have a fixed depth (``LATENCY`` = 6 in
``pqi_vfilter`` and ``pqi_hfilter``) that does not follow the kernel length.
They match the channel at both lengths because the tree keeps its two
stages, so a change that shortens the seven-tap tree must shorten both
pipelines with it.

Score (``u_score``)
-------------------

.. math::

   s = \min\left(\left\lfloor \frac{w_L H_L^2 + w_{RG} H_{RG}^2 + w_{BY} H_{BY}^2}{4096} \right\rfloor, 65535\right)

with 8-bit unsigned weights. The squares are at most :math:`2^{28}` and the
weighted sum fits 38 bits. A pixel is *weak* if ``s >= THRESH_LOW`` and
*strong* if ``s >= THRESH_HIGH``. The stage passes on the score, both flags,
the pixel's column, row and frame index, and a flag that marks the first
pixel of a new settings epoch.

Blobs (``u_blob``)
------------------

A *run* is a maximal stretch of consecutive columns of one row whose pixels
are all weak. Its features are start and end column, area (end - start + 1),
summed score and a strong flag (any strong pixel). A run in row *r* and a
run in row *r-1* of the same frame are *connected* if their column ranges,
each widened by one column on both sides, overlap (8-connectivity):
``prev.start <= cur.end + 1`` and ``prev.end >= cur.start - 1``. Where row
*r-1* of the frame was not scored (after a short line), no run of row *r* is
connected to an earlier row. A *blob* is
a set of runs joined by connection. Its features are

* area: sum of the runs' areas, saturating at :math:`2^{24}-1`,
* bounding box: least and greatest column, first and last row,
* score: sum of the runs' scores, saturating at :math:`2^{32}-1`,
* strong: any run strong,
* frame index: that of its rows.

A blob *closes* when a row of its frame has passed with no run connected to
it, or when the first row of the next frame has passed. A closed blob is
reported if it is strong and its area is at least MIN_AREA (section Minimum
area). Other closed blobs are dropped without a count.

Implementation. Each open blob has a label (0 to 127) and an entry in the
feature table, two 128 x 64 macros side by side read and written as one
128-bit word. Each row's runs are written to a run list (256 x 32: start,
end, label, strong) that is read back, in column order, while the next row
arrives. The two run lists alternate by row. A run's label comes back from
the labeller four cycles after the run ends. After a row of one or two
pixels the next row may by then be using the same run list. Every run
therefore carries a tag that counts the scored rows modulo 8, and a label is
matched to its run by tag and index.

1. Labelling runs in the pixel stream. While a run is being built, the
   previous row's runs are read from the run list ahead of the pixels. The
   first previous run connected to the current run gives the current run its
   label, the root of that run's label. Every further connected previous run
   whose root differs is *merged*: an alias table of 128 labels maps every
   label to its root, and on a merge every entry that names the absorbed root
   is set to the surviving root in one cycle. A run with no connection is
   given a free label when it ends.

   The previous runs wait in a queue of four in column order. The head
   leaves with the first pixel past its end, or at once for a dropped run,
   and the runs of one row lie at least two columns apart. A pixel therefore
   touches only the first two places, and a run that it touches in the
   second place stands in the first at the next pixel. The flags that mark a
   previous run as already joined to the current run act only in the first
   place, so those of the other three places never change a join.

2. Updating the feature table. At its end a run is written to the run list
   and queued for the feature table. The table is single-port; reads go in
   even slots and writes in odd slots. A read is presented at edge *n*, its
   data registered at *n+1*, merged with the run (32-bit add, bounding-box
   minimum and maximum, strong OR) and registered at *n+2*, and the write is
   presented at the macro pins for edge *n+3*, between the reads at *n+2* and
   *n+4*. When the read at *n+2* is for the same label, the merge uses the
   value registered at *n+2* instead of the stale macro data. A new label's
   entry is written from the run alone.
3. Folding. A merge touches only the alias table. The absorbed root's entry is
   folded into the surviving root later, in table slots that no run needs:
   one read of the absorbed entry, then one read-merge-write of the
   survivor. A blob closes only after every entry merged into it has been
   folded.
4. Closing. When a row has passed labelling, every open root that no run of
   that row reached becomes a close candidate. A close reads the entry in a
   free table slot. A reported blob's record then waits for a write slot of
   the record FIFO (one record every four cycles). If the FIFO is full, the
   record is dropped and counted in FIFO_OVERFLOW. The label is then free.
5. Label reuse. A label absorbed by a merge during row *r* stays reserved
   until row *r+1* has passed labelling, because the run lists of rows *r-1*
   and *r* still hold it, and until its entry has been folded. Reserved
   labels count against the 128.

Runs reach the table at most one every two cycles within a row, plus one
extra at a row boundary. A queue of four runs between the run builder and
the table absorbs that, and runs take the table before folds and closes, so
the queue cannot overflow; an assertion checks it. Folds and closes use the
slots that runs leave, at least 404 cycles of every 4,500-cycle line at full
width.

Losses, each counted (interface, counters):

* RUN_OVERFLOW: a row already holds 256 runs. A further run of that row is
  dropped whole, with no label, no merge and no run-list entry.
* BLOB_OVERFLOW: a run needs a new label and none is free. The run is
  dropped whole, but it still takes its place among the row's 256 run-list
  entries, as an entry that no later run can connect to.
* FIFO_OVERFLOW: a blob that is to be reported closes while the record FIFO
  is full.

Handled without loss: at most 256 runs per row, at most 128 labels open or
reserved, and per row at most the runs plus two table slots per merge plus
one per close fitting into the row's cycles with the free slots of the next
row. A frame that starts closes every blob of the previous frame after its
first row has passed.

Minimum area
~~~~~~~~~~~~

MIN_AREA (8 bits) suppresses the records of small strong blobs, such as dust
and single-pixel specks. The decision is taken at the close, on the blob's
area saturated at :math:`2^{24}-1`: the blob is reported if
``strong && area >= MIN_AREA``. At the reset value of 0 every strong blob is
reported. A blob that is not reported behaves as a weak one: it takes no
FIFO slot, is counted in neither FIFO_OVERFLOW nor RECORDS, and its label is
freed at once.

Every blob is judged with the MIN_AREA of its own frame, in the same way as
every pixel of a frame is scored with one set of settings. A blob of frame
*f* can close after frame *f+1* has started (its last row is the frame's
last), so the blob unit keeps two copies:

* at the first scored pixel of every frame, *previous* takes *current*,
* at that pixel, *current* reloads from the active bank only if the pixel
  belongs to a new settings epoch, and otherwise keeps its value,
* the unit also records that pixel's frame index as the newest frame.

A closing blob whose frame index equals the newest frame's uses *current*,
any other uses *previous*. The choice therefore never depends on a frame
index that has wrapped (frame indexes are 8 bits and wrap after 256
frames). For example, with MIN_AREA = 16 committed at frame 1 and no commit
at frame 2, a 5-pixel strong blob of frame 2 that closes after the first row
of frame 3 is judged with *previous*, which holds frame 2's value (16), and
is not reported.

The rule holds while every blob of frame *f* has closed before the first
pixel of frame *f+2* reaches the blob unit. The last blobs of frame *f* become
close candidates when the first row of frame *f+1* has passed labelling,
and under the load limits above (section Blobs) their folds and closes fit
into the free table slots of the next row. The shortest frame for which the
rule holds is therefore two scored rows, each meeting those load limits. A
frame of one row is shorter than that. A blob of frame *f* that is still open when
the first pixel of frame *f+2* arrives is then judged with the MIN_AREA of
frame *f+1*. No blob is lost or reported twice in that case.

The copies are reset by ``rst_n`` to 0. The close decision takes only
registers: the entry's area, strong flag and frame index, both copies, the
newest frame index and the FIFO's full flag. The compare and the copy's
select drive the load enable of the record register. We estimated that
path at about 550 ps at SS, but in release 1.2's layout of ``pqi`` it was
the block's worst setup path, from ``u_blob.newest_frame`` to the record
register, with about 830 ps of data path and +22.8 ps of slack (run records
"The MIN_AREA ECO, pqi" and "Release 1.2, pqi"). A new layout should be
checked on this path first.

Record output (``u_recout``)
----------------------------

The record FIFO is one single-port 128 x 64 macro holding 64 records of two
words. In each four-cycle frame it can write one record (two words) and read
one record (two words). The output stage holds the two beats at the pins
and sends them on the AXI4-Stream port, beat 0 first with ``rec_tlast`` low
and beat 1 with ``rec_tlast`` high. ``rec_tready`` drives the load enable of
the output register directly, so no beat is repeated or lost.

.. list-table:: Record layout
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 11:0
     - least column
   * - 0
     - 23:12
     - greatest column
   * - 0
     - 39:24
     - first row
   * - 0
     - 55:40
     - last row
   * - 0
     - 63:56
     - frame index
   * - 1
     - 31:0
     - summed score
   * - 1
     - 55:32
     - area in pixels
   * - 1
     - 62:56
     - SEQUENCE, zero in revision 2
   * - 1
     - 63
     - LOSS, zero in revision 2

The order of records is not specified: records of blobs that close after the
same row, or close while earlier records wait, may leave in any order.

Record sequence
~~~~~~~~~~~~~~~

The record sequence fills the top byte of beat 1 so that a collector can see
records that were dropped at a full FIFO. It came as revision 3, the change
of release 2.1, made in metal alone on the layouts of release 2.0. Revision
4 and ``pqi7`` have it in the RTL. A *reported* blob is one that is
written to the FIFO or dropped because the FIFO is full and counted in
FIFO_OVERFLOW. A blob below MIN_AREA is not reported (section Minimum
area).

* SEQUENCE (bits 62:56) is the number of blobs reported before this one
  since the end of ``rst_n``, modulo 128. A dropped record therefore leaves a
  gap.
* LOSS (bit 63) is set when at least one reported blob was dropped since the
  previous record was written, or since the end of ``rst_n`` for the first
  record.

LOSS is needed because SEQUENCE wraps. With ``rec_tready`` held low, the FIFO
and the output stage keep 65 records, which carry SEQUENCE 0 to 64. If 193
blobs close meanwhile, 128 are dropped, and the next record written carries
193 modulo 128 = 65 with LOSS set: the numbers show no gap, but the flag
does. With neither counter cleared nor saturated, the next SEQUENCE equals
RECORDS + FIFO_OVERFLOW modulo 128 once the FIFO has drained. COUNTER_CLEAR
changes neither SEQUENCE nor LOSS.

Implementation. A 7-bit counter and a flag at the FIFO's write port
(``sequence_q``, ``loss_q``) change on the cycle that writes beat 1 into the
macro and on the registered FIFO_OVERFLOW event of the blob unit. Each adds
one to the counter, a drop sets the flag and a write clears it. The beat-1
write takes both through a select on the macro's write-data pins 63:56 in
that cycle, so the record path gains no register stage.

A write and a drop never fall in one cycle, which matters because the
counter would then add one for two blobs. Both follow from the FIFO count
two cycles earlier, with opposite conditions. A beat-1 write in cycle *n*
belongs to a record accepted in cycle *n-1*, which needs ``push_ready``, and
that is set at the end of cycle *n-2* only if the count is below 64. A drop
event in cycle *n* is registered from a close in cycle *n-1* that saw
``fifo_full``, and that is set at the end of cycle *n-2* only if the count
is 64. A counter that took the drop in the cycle where the close is decided
would meet the write: a record accepted at a count of 63 writes beat 1 in the
cycle in which ``fifo_full`` first reads 1. An assertion in ``pqi_recout``
checks in every testbench run that the two events never coincide.

``rst_n`` resets SEQUENCE and LOSS with the FIFO. Records that wait in the
FIFO or the output stage when it asserts are discarded. They are counted
nowhere and set no LOSS, and RECORDS and FIFO_OVERFLOW return to 0 as
well. The first record written after the reset carries SEQUENCE 0 without
LOSS, also when a drop had set LOSS before it. A collector thus sees the
stream start again but cannot tell from the records how many were lost, and
learns of the reset from the software that issued it. ``axil_rst_n``
touches neither.

Settings and commit
-------------------

Software writes the kernel, weights, thresholds, active width and minimum area into
staging registers (``axil_clk`` domain) and then writes CTRL.COMMIT. The
request is held in the ``clk`` domain (STATUS.PENDING). At the next
accepted ``cam_sof`` with a request pending and no earlier load in flight,
all staging registers are copied in one cycle into the active bank
(``clk`` domain) and the settings epoch (one bit) toggles. The new frame's
rows carry the new epoch through the line buffer and the pipeline. The
input stage uses the new active width from that frame on. The vertical
filter, the horizontal filter and the score stage each hold their own copy
of the settings they use and reload it from the active bank when the first
pixel of a new epoch reaches them. The blob unit holds two copies of
MIN_AREA (section Minimum area), so that blobs of the previous frame that
close after the new epoch has begun keep their frame's value. When the score stage has reloaded, the
request clears and STATUS.APPLIED is set.

So every pixel of a frame is scored with one consistent set of settings,
even though the vertical filter reaches a frame's first centre row about four
lines after the frame started (three in ``pqi7``). Writes to staging
registers while STATUS.PENDING is set are refused with SLVERR, so the set
that is copied is the one that was committed.

The reset values of the active kernel, weights and thresholds never reach a
score. After ``rst_n`` every epoch is 0 and each stage holds its own reset
copy, and a stage reloads only for a new epoch, which comes from a commit
that loads the whole active bank in the cycle after the frame start took it.
The first pixel of that epoch reaches the vertical filter four lines later
(three in ``pqi7``).
Only the reset value of the active width acts, in the input stage and in the
comparison that empties the line buffer on a width change.

Counters
--------

Every loss is counted in a 32-bit counter in the ``clk`` domain, which
saturates at :math:`2^{32}-1`. Units send one-cycle event pulses from
registers, because a counter in ``u_csr`` may lie about 700 um from its
source. A counter clear and an event in the same ``clk`` cycle leave the
counter at 1.

Revision
--------

The ID register's upper three bytes name the block and are constants in the
read mux. Its low byte is the revision, and it comes from
``u_csr.u_revision`` (``pqi_revision``) at both kernel lengths. The wrapper
places one tie cell per bit, TIEHIx1_ASAP7_75t_R for a 1 and
TIELOx1_ASAP7_75t_R for a 0. Synthesis keeps the eight tie cells and their
nets, so each bit reaches the read mux on a net of its own.

.. list-table::
   :header-rows: 1

   * - level
     - block bytes
     - revision
     - ID
   * - ``pqi``, ``pqi_rev2``
     - 0x5051_49 ("PQI" in ASCII)
     - 0x04
     - 0x5051_4904
   * - ``pqi7``
     - 0x5051_37 ("PQ7")
     - 0x01
     - 0x5051_3701

Revision 4 has the function of revision 3, the record sequence of release
2.1 (section Record sequence), which is now in the RTL for new base layers.
``pqi7`` counts its revisions on its own, from 0x01, and has the function of
revision 4 with the seven-tap kernel. Every ID that a release has read, and
what it tells software, is listed in the interface (section Register map).

This lets a change made in metal alone give the changed design its own
revision. A constant folded into the read mux leaves no net that metal can
move, so a new revision would need new base layers. With the tie cells
kept, a bit is changed by moving its net in metal to a tie of the other
level. For example, to reach revision 0x05 from 0x04 a metal change cuts
bit 0's net from its TIELO cell and connects it to the output of a spare
inverter whose input is on a tie-low cell, or to the TIEHI cell of bit 2.
The old TIELO stays placed with its output on a stub net of its own that
nothing reads, so it stays in the netlist and the change removes no cell.
Release 2.1 went from 0x02 to 0x03 this way, with the inverter of a spare
cluster. An RTL change sets the revision in ``pqi_csr`` (``REVISION``),
which the wrapper turns into tie cells. The same holds for ``pqi7``, whose
tie cells are kept in the same way.

The RTL with the record sequence folded in gives revision 0x04, so ``pqi``
and ``pqi_rev2`` read 0x5051_4904. ``pqi_csr`` takes both parts of the ID
from the kernel length. ``pqi7`` reads 0x5051_3701: its block bytes
(0x5051_37) differ from the nine-tap ones, and its first revision, 0x01,
comes through the same eight tie cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
     - use
   * - line buffer
     - ``fakeram7_2048x39``
     - 16
     - 12
     - one per slot and bank (8 or 6 slots x 2 banks), one column of L, RG
       and BY a word
   * - run lists
     - ``fakeram7_256x32``
     - 2
     - 2
     - one per row parity: start (11:0), end (23:12), label (30:24), strong
       (31)
   * - feature table
     - ``fakeram7_128x64``
     - 2
     - 2
     - one 128-bit entry per label
   * - record FIFO
     - ``fakeram7_128x64``
     - 1
     - 1
     - 64 records of two words
   * - all macros
     -
     - 21
     - 17
     -

Each macro stands behind a wrapper. The macros' timing views are typical
only, so every figure that rests on them is an estimate, with a 10% derate at
the other corners. The read delay is 218 ps and the setup 50 ps at
typical, so a read registered at the macro pins has about 600 ps of the
926 ps cycle to spare.

Pipeline summary
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - widths out
     - pipeline registers
   * - port registers, position tracking, reference FIFO
     - 36 + 36 bits with positions
     - 2
   * - difference and opponent transform
     - 3 x 13
     - 3
   * - line-buffer read, register at macro pins, tap mask
     - 9 taps x 39 (7 in ``pqi7``)
     - 3
   * - vertical fold, multiply (2 stages), adder tree, round
     - 3 x 15
     - 6
   * - horizontal window, fold, multiply, tree, round
     - 3 x 15
     - 6
   * - squares, weights, sum, threshold
     - 16 + 2 flags
     - 6
   * - run builder, labelling
     - runs
     - 5

Multipliers get two pipeline stages and every adder tree one stage per two
levels. The registers are the same at both kernel lengths (section Filter
pipeline).

Latency
~~~~~~~

The stages up to the score hold 26 registers (2 + 3 + 3 + 6 + 6 + 6). A
pixel that is on the camera pins in cycle *n* has passed all of them in
cycle *n* + 26, when it is at the score stage's outputs (``sc_valid``). The
score that
leaves then belongs to an earlier pixel, because both windows wait for the
taps beyond their centre. The vertical centre lags the input by
``KERNEL_HALF`` rows, and the horizontal centre lags the newest vertical
output by ``KERNEL_HALF`` valid samples. The window shifts only on valid
samples, so the last columns of a row are scored as the first pixels of the
following line arrive, after the camera's idle cycles.

.. list-table:: Latency by kernel length
   :header-rows: 1

   * - item
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - camera pins to the score register
     - 26 cycles
     - 26 cycles
   * - vertical centre behind the input
     - 4 rows
     - 3 rows
   * - horizontal centre behind the newest vertical output
     - 4 samples
     - 3 samples
   * - score of pixel (*r*, *c*) inside a row
     - 26 cycles after pixel (*r+4*, *c+4*)
     - 26 cycles after pixel (*r+3*, *c+3*)
   * - last score of row *r*
     - 26 cycles after the fourth pixel of line *r+5*
     - 26 cycles after the third pixel of line *r+4*
   * - from the last pixel of row *r* to its last score, at full width with a
       line every 4,500 cycles and its pixels in one burst
     - 18,434 cycles (17.1 us)
     - 13,933 cycles (12.9 us)

For example, at nine taps the last pixel of row *r* is on the pins 4,095
cycles into its line, and the fourth pixel of line *r+5* comes
5 x 4,500 + 3 cycles after the start of line *r*, so the last score leaves
22,503 - 4,095 + 26 = 18,434 cycles after the last pixel. At seven taps the
third pixel of line *r+4* comes 4 x 4,500 + 2 cycles after the start of line
*r*, which gives 18,002 - 4,095 + 26 = 13,933 cycles. A frame's last rows
wait for the next frame's lines in the same way (section Line buffer).

These figures are derived from the RTL, not measured. In ``pqi7`` they
rest on the six-stage filters of section Filter pipeline.

Floorplan
---------

The outline is 3.6 times as tall as wide, at 43% starting utilization over
the synthesized cell area plus 55,977 um2 of macros. It is frozen at
hand-off, so the floorplan takes the die and the core from the pin table,
where the netlist for the new base layers starts at 42.98%. With about 6,800 um2
of cells the core is about 201 x 725 um. The 16 line-buffer macros
(20.3 x 166.6 um) stand upright in four columns of four, 666 um tall, flush
with the north core edge. Their pins all lie on one long edge (M4), and each
macro is oriented so that its pins face its channel:

.. code-block:: text

                north: AXI4-Lite, resets, scan (clear of the east strip)
     +------+---------+------+----------+------+---------+------+--------+
     |  A1  | channel |  A2  |  centre  |  B1  | channel |  B2  |  east  |
     | 4 LB |    A    | 4 LB | filters, | 4 LB |    B    | 4 LB | strip, |
     |  ->  |  slots  |  <-  | scoring, |  ->  |  slots  |  <-  |  ref   |
  W  |      |  0..3   |      |   CSR    |      |  4..7   |      |  input | E
     +------+---------+------+----------+------+---------+------+--------+
     | south band: run lists, feature table, record FIFO, blob extractor |
     +-------------------------------------------------------------------+
                south: record stream

Channel A serves slots 0 to 3 of both banks and channel B slots 4 to 7.
Column A1 is flush with the west core edge, and the camera pins are routed
over it on M6. The south band, about 55 um tall, holds the five small macros
and the blob extractor, with the record FIFO nearest the record pins.

``pqi7`` is sized by the same rule over its first synthesis, 7,425.3 um2 of
cells and 42,429.4 um2 of macros (55,977.3 um2 less four line-buffer macros
of 20.33 x 166.6 um), run record "First synthesis of pqi7 and its outline".
At 43% and 3.6 times as tall as wide, with each side rounded up to whole
sites and rows, the core is 179.496 x 646.110 um, and with the margin of
ten rows (2.7 um) on each side the die is 184.896 x 651.510 um
(120,462 um2, under the 121,500 um2 that its sign-off allows). Its pin
table freezes that outline. Channel A serves slots 0 to 2 of both banks and
channel B slots 3 to 5. Each channel sends one word of its slots to the
centre, 117 bits (three slots of 39) in ``pqi7`` and 156 bits (four slots)
at nine taps. The line buffer stands in four columns of three (about
500 um), so the south band is about 146 um tall. That band is too narrow
for the five small macros in one row west of the east strip (one row
would leave 11.0 um west of the run lists, where 16.2 um are needed for
logic), so the run lists stand over the feature-table halves, 5.4 um above
them, with the record FIFO at the east end nearest the record pins. The
macro columns, pins and spare clusters of this section and the next are
otherwise those of ``pqi`` and ``pqi_rev2``.

The second outline moves the east edge west by the strip that takes starting
utilization from 43% to 48%, about 21 um. No macro, no north or south pin and
no fixed cell depends on that strip. The reference pins move with the edge
at the same heights.

Pins: camera stream and both clocks on the west edge at mid-height,
reference stream on the east edge at the camera pins' heights, record stream
on the south edge, AXI4-Lite, resets, test and scan on the north edge.
Signals use M1 to M7; M8 and M9 belong to the chip grid.

Spare cells
-----------

The base layers of the next tape-out carry spare cells, so that a late
change can be made in metal alone. We size the set from the one late change
that the block has had, MIN_AREA. It needed 8 ``axil_clk`` flip-flops for
the staging register, 8 ``clk`` flip-flops beside the register block
(``u_csr``), 16 ``clk`` flip-flops beside the blob extractor (``u_blob``),
an 8-bit compare and a 16-input OR. A change of that kind must find its
cells within about 30 um of its loads.

The spares stand in 31 clusters along the data flow rather than on a grid.
They are placed in the floorplan, after the power grid and the pins, from
the places of the macros: on the centre lines of the three channels between
the line-buffer columns, and across the south band halfway between the
small macros and the columns. Each cluster is a block two flip-flops
(2.7 um) wide, filled row by row from its lower left corner, flip-flops
first, on the free sites between the taps.

.. list-table::
   :header-rows: 1

   * - clusters
     - place
     - flip-flops each
   * - ``csr_west``, ``csr_east``, ``csr_north``
     - 15 um west and east of the middle of the centre channel, and 20 um
       above it
     - 4 ``clk``, 4 ``axil_clk``
   * - ``south_0`` to ``south_5``
     - the usable width of the south band in six equal slots (30.4 um)
     - 8 ``clk``
   * - ``centre_0`` to ``centre_9``
     - up the centre channel in eleven equal slots (60.6 um), the middle
       one left to the register block's clusters
     - 4 ``clk``
   * - ``channel_a_0`` to ``channel_a_5``, ``channel_b_0`` to
       ``channel_b_5``
     - up channels A and B in six equal slots (111.1 um)
     - 2 ``clk``

No spare lies in the east strip. Every cluster also holds the same 28 gates
and one tie-low cell, all LVT: 4 NAND2x1 and 4 NOR2x1, and 2 each of
AND2x2, OR2x2, AOI21x1, OAI21x1, XOR2x1, XNOR2x1, INVx1, INVx2, BUFx2 and
BUFx4. ASAP7 has no two-input multiplexer, so a late mux is made of an
AOI21 or OAI21 and an inverter. For a change like MIN_AREA, the register
block's three clusters hold 12 flip-flops of each clock, 12 XOR2 or XNOR2
for an 8-bit compare and 36 two-input gates for a 16-input OR (15 needed).
In both layouts they lie within 30 um of the register block's median cell
place, and two south clusters with 16 ``clk`` flip-flops within 30 um of
the blob extractor's. In ``pqi7`` the band above the small macros is 77 um
tall, more than twice that reach, and the blob extractor gathers near the
macros' pins, so the south row stands 15 um above the run lists rather
than at mid-height. At mid-height the second-nearest south cluster stood
31.0 um from the blob extractor's median cell place, and 8 flip-flops were
within reach.

.. list-table::
   :header-rows: 1

   * - clusters
     - cells each
     - width of the cells
     - area each
   * - 6 with 8 flip-flops (``csr_*``, ``south_0`` to ``south_2``)
     - 37
     - 21.222 um
     - 5.730 um2
   * - ``south_3`` to ``south_5``
     - 45
     - 25.542 um
     - 6.896 um2
   * - 10 in the centre channel
     - 33
     - 15.822 um
     - 4.272 um2
   * - 12 in channels A and B
     - 31
     - 13.122 um
     - 3.543 um2
   * - all 31
     - 1,059, 136 of them flip-flops
     -
     - 140.3 um2

The 140.3 um2 are 1.69% of the 8,291 um2 of synthesized cells of revision
4. ``pqi7`` has 23 clusters (3 register, 5 south, 7 centre, 8 channel) with
799 cells, 108 of them flip-flops, in 107.6 um2.

The register block is held by a placement fence in the centre channel
around its three clusters, from the middle less half its cell area at 50%
density and 10 um, to 20 um above that. Left free, its median cell place
moved between 14 and 60 um above the middle in layouts of one netlist of
``pqi_rev2`` whose spare tables differed in a few clusters, and in the
first whole run of release 3.0 only 4 of its 8 ``axil_clk`` spare
flip-flops were within reach. With the fence it lies within 11 um of the
middle in all three levels (final layouts of the working build). The fence
holds only while the block is placed and is lifted before the clock tree,
whose buffers join no placement group. Left in place, it kept them at its
edges, 20 to 70 um from the clock gates and buffers that drive them, with up
to 97 ps of clock slew at SS.

Each spare is named ``spare_<cluster>_<index>`` and is fixed. Gate inputs
and flip-flop D pins are on the cluster's own tie-low net
(``spare_<cluster>_low``), and gate outputs are left open. The gates, the
tie cells and their nets are held by dont_touch, so no repair, resizing or
buffer removal touches them. The flip-flops are not held, because the
scan-enable tree is drawn again before repair. Their SE pins are on
``scan_en`` and their clock pins on the clock port's net, so the tree
builder hangs each one on an ungated leaf of its own clock and the stitch
puts it on a chain like every other scan flip-flop.

The record sequence change of release 2.1 showed where the mix falls short.
Its 7-bit counter with an enable and a synchronous clear, and the selects
on the record FIFO's write-data pins, took 8 ``clk`` flip-flops and 58
gates, 11 of them AOI21, 12 OAI21 and 8 XNOR2, mapped for depth. The two
south clusters within 70 um of the pins hold 4 of each of those three, so
the change took gates from seven clusters (run record "The record sequence
change, mapped before layout"). For the next base layers, ``south_3`` to
``south_5`` should each hold 4 AOI21x1, 4 OAI21x1, 4 XOR2x1 and 4 XNOR2x1
instead of 2, which adds 8 cells and 1.17 um2 to each of the three.

The spare table (flow/spares.csv, one row per cell with its name,
cluster, master, clock, lower left corner and orientation) is written by
``make spare-table`` from the floorplan of ``pqi``. Both outlines must come
to it row for row, or the floorplan stops, and the floorplan check compares
each layout with it, the final one with the spare flip-flops on the tree.
The eight tie cells of the revision (``u_csr.u_revision``) and their nets
are held from the first floorplan step on, so that a metal change can move
an ID bit to the other level.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply
pins. The chip's M8 straps cross the M7 straps in VDD/VSS pairs, 2 um wide
with a 2 um gap, one pair every 40 um of height from 20 um above the
block's origin (integration notes, section Power), and those crossings are
the IR-drop sources. Macros join the grid through M5 straps over their M4
pins. The static drop limit is 3% per rail for block and chip together, of
which the block takes at most 1.5%. Each line-buffer macro counts 1.5 mW
and each other macro 0.5 mW, and the analysis takes nothing more for them
from the kit's Liberty.

Clock tree and scan
-------------------

The clock enters at mid-height on the west edge. The macros' clock pins join
the register tree, each near the registers' mean arrival. Both clocks of
both outlines reach their registers at one mean insertion delay, 460 ps at
SS and 275 ps at FF within 15 ps, so that the chip can take either outline
with one tree: each tree is padded with buffers after its root buffer. The constraints set a 60 ps clock-path transition limit in
every mode, and the tree is built and repaired with the slow library, because
a tree sized at typical reaches about 90 ps at SS. The spread of the port
registers around the mean clock arrival is budgeted at SS against 5% of the
period (46 ps).

The tree builder holds skew to 45 ps. With 30 ps it delayed the whole
``clk`` tree of the release 2.0 netlist by about 90 ps to balance it, past
the insertion target, where 45 ps left it with 26 ps of skew before
routing. Each macro's clock pin hangs on a short chain of buffers from a
tree net chosen so that the macro arrives near the registers' mean. A chain
that brings its macro more than 10 ps late is taken off and the next tree
net is tried, because the trim that follows can only delay a macro (run
record "Input hold for an ideal driver, and the clock tree of the new
netlist").

Hold is repaired for a chip that drives the data inputs straight from its
registers. The layout reads the mission-mode constraints with
``ideal_hold_drivers`` set, which keeps the BUFx2 of the data inputs for
setup only, so every hold repair sees an ideal driver. Sign-off still
times the inputs behind a BUFx2, and ``make input-hold`` checks them at FF
with no driver.

Clock gates (ICG cells behind a wrapper, test enable on ``test_mode``) cover
the settings copies, the AXI4-Lite register banks, the horizontal window and
the line-buffer read registers.

Every flip-flop but the reset synchronizers' is a scan flip-flop, in sixteen
chains. Each chain stays in one clock domain; each domain gets its share of
the sixteen chains by its flip-flop count, and the chains of a domain are
balanced to within one flip-flop. Chains are stitched by location after
the first global placement, and the index, domain and length of each chain
come from the pin table, so both outlines have the base outline's map
(``axil_clk`` on chain 7). ``scan_en`` reaches the 13,099 scan flip-flops
of ``pqi`` (11,787 in ``pqi7``), 136 of them spares (108), through a two-level tree of buffers (BUFx4
leaves for 24 flip-flops each, BUFx8 above them). The second global placement moves the flip-flops, so the
tree is drawn again from their final places before repair, and repair may
buffer any of its nets.

Scan capture
~~~~~~~~~~~~

A scan test shifts with ``test_mode`` and ``scan_en`` high, and captures
with ``test_mode`` high and ``scan_en`` low, both at the 100 MHz scan clock.
The ``shift`` constraints hold ``test_mode`` high and leave ``scan_en`` free,
so the timer follows the scan input and the functional input of every
flip-flop, and the shift mode covers capture too. Capture differs from
mission mode in three ways:

* the reset pins drive the domains through the synchronizer bypass, so
  ``rst_n`` and ``axil_rst_n`` reach the reset logic of every register
  directly,
* the clock gates are open, because their test enable is high,
* ``axil_clk`` is an undivided clock with the edges of ``clk``.

The bypass paths start at a pin with a 3 ns budget and have the whole 10 ns
period, so setup is met by several nanoseconds. Their hold is repaired in
the flow's shift-mode pass after the clock tree: for the layout of
release 1.0 (``pqi``, run record "Release 1.0, pqi") it found four endpoints short of hold, the worst by
38.5 ps, and left the worst shift-mode hold slack at 15.0 ps by the flow's
own timing. An open gate passes the same clock
edges to the same registers as in mission mode, and the rising edges of the
two clocks coincide in both modes, so every other capture path is checked
against the same pair of edges as in mission mode, at a tenth of the clock
rate. In the whole sign-off run of that record, the worst shift-mode
setup slack at SS was 3.34 ns to an output (``rst_n`` through the bypass to
``ref_ready``) and 5.95 ns to a register or clock-gate enable, and the worst
hold slack at FF was 13.6 ps, on a functional path that has the same figure
in mission mode (``u_score.valid_pipe[2]`` to ``valid_pipe[3]``).

Sizes and margins
-----------------

These figures hold at both kernel lengths.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - cycles per line
     - 4,500
     - 1.08 GHz / 240 kHz
   * - idle cycles per full line
     - 404
     - 4,500 - 4,096
   * - table slots per run
     - 2
     - one read, one write, single port
   * - close rate
     - one per 4 cycles
     - two FIFO words per record, single port
   * - 128 closes on one row
     - 512 cycles
     - 128 x 4
   * - merge loop
     - one cycle, about 550 ps at SS
     - 32-bit add and forwarding mux
   * - ``rec_tready`` inside the block
     - about 436 ps
     - 926 - 460 - 30
   * - camera and reference inputs inside the block
     - about 566 ps
     - 926 - 330 - 30
   * - AXI4-Lite inside the block
     - about 802 ps
     - 1,852 - 1,020 - 30
   * - port register spread
     - 46 ps
     - 5% of 926 ps

RTL freeze
----------

The RTL was first frozen at commit de48e4e, with ``KERNEL_TAPS`` = 9, and
releases 1.0 and 1.1 were built from it. At that freeze the testbench
covered 99.7% of the RTL's lines and 98.2% of its branches, and sign-off's
mutant check caught 28 of 30 mutants and 19 of 20 in control logic.

The second freeze is commit 256adba. Its reason is the functional ECO of
release 1.2 (MIN_AREA, the ID 0x5051_4902 and the per-frame rule of section
Minimum area), which was signed off at commit 5a7c51d in all layers of
release 1.1's routed layouts. The next tape-out takes new base layers, so
release 2.0 lays the block out afresh and the change goes into the RTL
itself. At this freeze rtl/, tb/, model/ and tests/cases/ hold the sources
that release 1.2 signed off, and only the testbench's default case folder
differs. On this RTL the design's bench covered 99.7% of lines and 98.2%
of branches, and the mutant check caught 28 of 30 mutants and 19 of 20 in
control logic (release run of release 1.2, run record "Release 1.2, pqi").

One change followed the second freeze. Commit 7be88ed takes the ID's low
byte from kept tie cells behind a wrapper (section Revision). The reason
was a finding of the design review of the release 2.0 plan: a revision
folded into the read mux as a constant has no metal path.

The third freeze is commit 8c9f149. Its reason is the record sequence
change of release 2.1 (SEQUENCE and LOSS, section Record sequence), which
was signed off at commit e0ea1a5 in metal alone on release 2.0's layouts.
The next tape-out takes new base layers for the nine-tap unit, so release
3.0 lays it out afresh and the change goes into the RTL as revision 4 (ID
0x5051_4904). At this freeze rtl/, tb/, model/ and tests/cases/ hold the
sources that release 2.1 signed off, with the ID raised (commit 0fc8a81),
and the same files serve the seven-tap derivative through the defines
``PQI_KERNEL_TAPS`` and ``PQI7``, with its cases in tests/cases7/ (commits
c81dd66 to c159bc4). Without the defines the nine-tap synthesis is byte
for byte that of the fold alone. On this RTL the design's bench covered
99.7% of lines and 98.3% of branches at both kernel lengths, and the
mutant check caught 28 of 30 mutants and 19 of 20 in control logic at
both lengths (CI on a clean clone of 5d6b9c0, run record "CI with two
levels side by side").

Two changes followed the third freeze, each for tests that fail without
it. Commit 2481324 keeps the stream alignment through ``rst_n`` alone and
makes the position compare wrap (runs ``align_release``, ``align_inside``,
``align_ahead``, ``align_third``, ``rowwrap`` and ``refstall``), and commit
9c78296 matches labelled runs to their row by a row tag (run
``shortline``). On this RTL the design's bench covered 99.7% of lines and
98.8% of branches at both kernel lengths, and the mutant check caught 28 of
30 mutants and 19 of 20 in control logic at both lengths (run record
"Stream alignment, run labels and pin skew").

A later change to rtl/ needs a reason from a timing or sign-off report, a
review finding or a failing test, and is recorded with that reason in its
commit message.
