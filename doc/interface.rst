Print-defect scoring unit: interface
=====================================

This is what is seen at the ports and in the registers of ``pqi`` and
``pqi_rev2``, and of the seven-tap derivative ``pqi7``, which has the same
ports. Where ``pqi7`` differs, the tables give both. The function behind
them is in the specification ("Print-defect scoring unit: specification").

Ports
-----

Every input meets a flip-flop next to its pin with no logic in between, and
every output comes from a flip-flop, with two exceptions. An incoming ready
(``rec_tready``, ``axil_bready``, ``axil_rready``) also drives the load enable
of the output register that it qualifies. Every outgoing ready and valid is
the AND of its register and its domain's synchronized reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.08 GHz
   * - ``axil_clk``
     - in
     - 1
     -
     - west
     - AXI4-Lite clock, ``clk`` divided by two, rising with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - north
     - AXI4-Lite reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - bypasses the reset synchronizers, enables every clock gate
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``axil_clk``
     - north
     - scan chain inputs, bit 7 the ``axil_clk`` chain
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``axil_clk``
     - north
     - scan chain outputs, bit 7 the ``axil_clk`` chain
   * - ``cam_valid``
     - in
     - 1
     - ``clk``
     - west
     - camera pixel valid; the camera never waits
   * - ``cam_sof``
     - in
     - 1
     - ``clk``
     - west
     - first pixel of a frame
   * - ``cam_sol``
     - in
     - 1
     - ``clk``
     - west
     - first pixel of a line
   * - ``cam_data``
     - in
     - 36
     - ``clk``
     - west
     - X (35:24), Y (23:12), Z (11:0), unsigned
   * - ``ref_valid``
     - in
     - 1
     - ``clk``
     - east
     - reference pixel valid
   * - ``ref_ready``
     - out
     - 1
     - ``clk``
     - east
     - reference pixel taken when both are high
   * - ``ref_sof``, ``ref_sol``
     - in
     - 1 each
     - ``clk``
     - east
     - as for the camera
   * - ``ref_data``
     - in
     - 36
     - ``clk``
     - east
     - as ``cam_data``
   * - ``rec_tvalid``
     - out
     - 1
     - ``clk``
     - south
     - AXI4-Stream valid
   * - ``rec_tready``
     - in
     - 1
     - ``clk``
     - south
     - AXI4-Stream ready
   * - ``rec_tdata``
     - out
     - 64
     - ``clk``
     - south
     - record beat
   * - ``rec_tlast``
     - out
     - 1
     - ``clk``
     - south
     - high on the second beat of a record
   * - ``axil_aw*``
     - 
     - valid, ready, addr (12)
     - ``axil_clk``
     - north
     - write address
   * - ``axil_w*``
     - 
     - valid, ready, data (32), strb (4)
     - ``axil_clk``
     - north
     - write data
   * - ``axil_b*``
     - 
     - valid, ready, resp (2)
     - ``axil_clk``
     - north
     - write response
   * - ``axil_ar*``
     - 
     - valid, ready, addr (12)
     - ``axil_clk``
     - north
     - read address
   * - ``axil_r*``
     - 
     - valid, ready, data (32), resp (2)
     - ``axil_clk``
     - north
     - read data

Reference stream
^^^^^^^^^^^^^^^^

A reference pixel is taken at each ``clk`` edge where ``ref_valid`` and
``ref_ready`` are high. ``ref_ready`` depends only on the block's FIFO, never
on ``ref_valid``. The decompressor is expected to run ahead of the camera;
the FIFO holds eight pixels.

Record stream
^^^^^^^^^^^^^

AXI4-Stream rules hold: once ``rec_tvalid`` is high, it and ``rec_tdata`` and
``rec_tlast`` hold until ``rec_tready`` is high at an edge. Records are two
beats; ``rec_tkeep`` and ``rec_tuser`` are not used. The record layout is
in the specification (section Record output).

A blob closes when the row after its last row has passed (specification,
section Blobs). Its record therefore leaves at the earliest after that
row's last score, which comes four lines and four pixels after the row has
entered at the camera pins, or three lines and three pixels in ``pqi7``
(specification, section Latency).

The top byte of beat 1 reads zero in revision 2. Revision 3 fills it, and
so do revision 4 and ``pqi7``:

.. list-table::
   :header-rows: 1

   * - bits of beat 1
     - revision 2
     - revisions 3 and 4, ``pqi7``
   * - 62:56
     - 0
     - SEQUENCE, the number of blobs reported before this one since the end
       of ``rst_n``, modulo 128, those dropped at a full FIFO included
   * - 63
     - 0
     - LOSS, set when a reported blob was dropped since the previous record
       was written

A collector that sees SEQUENCE skip, or LOSS set, knows that records were
dropped and counted in FIFO_OVERFLOW. Records leave in the order in which
they were written, so a record without LOSS carries the SEQUENCE of the one
before it plus one, modulo 128. The specification (section Record sequence)
gives the counting and the reset.

AXI4-Lite slave
^^^^^^^^^^^^^^^

The slave takes one write and one read at a time. It accepts the write
address and the write data in any order, each at most once, and performs the
write once it holds both. It then holds ``axil_bvalid`` until ``axil_bready``.
A read address is accepted when no read is outstanding, and ``axil_rvalid``
is held until ``axil_rready``. Address bits 1:0 are ignored. ``axil_wstrb``
selects the bytes written in read-write registers; write-only command
registers and the write-1-to-clear of STATUS act on the bytes that are
strobed.

Responses are OKAY (``00``) or SLVERR (``10``):

* a read of an address that is not in the map returns 0 with SLVERR,
* a write to an address that is not in the map, or to a read-only register,
  is ignored with SLVERR,
* a write to a staging register while STATUS.PENDING is set is ignored with
  SLVERR.

A write takes at least three ``axil_clk`` cycles from the address and data
handshakes to the next write's, so two command pulses of one kind are always
at least one ``axil_clk`` cycle apart.

Register map
------------

All registers are 32 bits. Staging registers (S) take effect only through a
commit. Reset values are those after ``axil_rst_n`` for staging registers and
after ``rst_n`` for the others. Bits outside a register's fields read 0, and
a coefficient reads back its 12 bits as written, without sign extension.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 31:8 block, 7:0 revision
     - 0x5051_4904; 0x5051_3701 in ``pqi7``
     - block identifier (0x5051_49, or 0x5051_37 for the seven-tap
       ``pqi7``) and revision (0x04, or 0x01 in ``pqi7``)
   * - 0x004
     - CTRL
     - WO
     - 0 COMMIT
     - 0
     - writing 1 requests a commit; reads 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0 PENDING, 1 APPLIED
     - 0
     - PENDING: a commit is requested and not yet complete. PENDING reads
       1 from the write response of the commit until the commit completes.
       APPLIED: set when a commit completes; writing 1 clears it
   * - 0x00C
     - ACTIVE_WIDTH
     - S
     - 12:0
     - 4096
     - pixels per line, even, 16 to 4,096. Odd values and values below 16
       are stored as written and give undefined line-length counts. Values
       above 4,096 are not supported, and the block's output is then
       undefined
   * - 0x010
     - THRESH_LOW
     - S
     - 15:0
     - 0xFFFF
     - a pixel at or above it is weak
   * - 0x014
     - THRESH_HIGH
     - S
     - 15:0
     - 0xFFFF
     - a pixel at or above it is strong
   * - 0x018
     - WEIGHTS
     - S
     - 7:0 L, 15:8 RG, 23:16 BY
     - 0
     - score weights, unsigned
   * - 0x01C
     - MIN_AREA
     - S
     - 7:0
     - 0
     - a strong blob whose area is below this is not reported
   * - 0x040 + 4 (5 ch + k)
     - KERNEL[ch][k]
     - S
     - 11:0
     - 1024 for k = 0, else 0
     - coefficient *k* (0 centre to 4) of channel *ch* (0 L, 1 RG, 2 BY),
       signed, in units of 1/1,024; 0x040 to 0x078. ``pqi7`` has *k* = 0
       to 3, and its *k* = 4 addresses read 0 and take every write with
       OKAY
   * - 0x100
     - REF_MISSING
     - RO
     - 31:0
     - 0
     - camera pixels scored without a reference
   * - 0x104
     - LINE_LENGTH
     - RO
     - 31:0
     - 0
     - lines longer or shorter than the active width
   * - 0x108
     - RUN_OVERFLOW
     - RO
     - 31:0
     - 0
     - runs dropped because their row held 256 runs
   * - 0x10C
     - BLOB_OVERFLOW
     - RO
     - 31:0
     - 0
     - runs dropped because no label was free
   * - 0x110
     - FIFO_OVERFLOW
     - RO
     - 31:0
     - 0
     - reported blobs dropped because the record FIFO was full
   * - 0x114
     - RECORDS
     - RO
     - 31:0
     - 0
     - records written to the record FIFO
   * - 0x118
     - FRAMES
     - RO
     - 31:0
     - 0
     - frame starts taken from the camera
   * - 0x180
     - COUNTER_CLEAR
     - WO
     - 6:0
     - 0
     - writing 1 to bit *i* clears the counter at 0x100 + 4 *i*; reads 0

The reset values of the settings give an identity kernel, zero weights and
thresholds that no pixel reaches, so a block that has not been set up
reports nothing. MIN_AREA resets to 0, which reports every strong blob.
The identity kernel is *c0* = 1,024 with every other coefficient 0 at both
kernel lengths, a DC gain of 1 that passes each difference through
unchanged (specification, section Reset kernel).

The coefficient registers keep a spacing of five per channel at both
lengths. A spacing of four, from the seven-tap kernel, would move
channel 1's *c0* from 0x054 to 0x050, the address of channel 0's *c4* at
nine taps. Software therefore writes *c0* to *c3* at the same addresses on
either block and tells the kernel length by the ID.

.. list-table:: Coefficient registers by kernel length
   :header-rows: 1

   * - registers
     - ``pqi``, ``pqi_rev2``
     - ``pqi7``
   * - *c0* to *c3* of each channel
     - staging registers
     - staging registers
   * - *c4* (0x050, 0x064, 0x078), read
     - the staging value, OKAY
     - 0, OKAY
   * - *c4*, write
     - written, OKAY (refused with SLVERR while STATUS.PENDING is set)
     - ignored, OKAY
   * - coefficients per channel that a commit copies
     - 5
     - 4

MIN_AREA is a staging register like WEIGHTS. Its byte is written when
``axil_wstrb[0]`` is set, a write while STATUS.PENDING is set is refused with
SLVERR, and the commit copies it with the rest of the active bank. A blob is
*reported* (sent as a record) if it is strong and its area, saturated at
:math:`2^{24}-1`, is at least MIN_AREA. A blob that is not reported takes no
FIFO slot, is counted in neither FIFO_OVERFLOW nor RECORDS, and frees its
label as a weak blob does. Every blob is judged with the MIN_AREA of the
frame that its rows belong to, also when it closes after the next frame has
started. The specification (section Minimum area) gives the shortest frame
for which that holds.

Software tells the block's function by the ID. The block bytes tell the
kernel length, and each kernel length counts its own revisions, so a
revision number means something only together with the block bytes.

.. list-table::
   :header-rows: 1

   * - ID
     - kernel
     - function
   * - 0x5051_4901
     - nine taps
     - revision 1. No register at 0x01C, where a read or a write gets
       SLVERR, and every strong blob is reported
   * - 0x5051_4902
     - nine taps
     - revision 2, the first with MIN_AREA. Bits 63:56 of beat 1 read zero
   * - 0x5051_4903
     - nine taps
     - revision 3, the first with SEQUENCE and LOSS in beat 1 of every
       record, made in metal alone
   * - 0x5051_4904
     - nine taps
     - revision 4, the function of revision 3 on new base layers
   * - 0x5051_3701
     - seven taps
     - ``pqi7`` revision 1, the function of revision 4 with the seven-tap
       kernel and the *c4* registers read as 0

A later change made in metal alone gives the block a revision of its own
(specification, section Revision).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter clear and a counted event in the same ``clk`` cycle
     - the counter reads 1 afterwards
   * - a write and a read of one register performed at the same
       ``axil_clk`` edge
     - the read returns the value from before the write
   * - write address and write data arrive in different cycles, in either
       order
     - the write is performed once both are held; the order is free
   * - a commit request while one is pending
     - ignored, with OKAY; the pending commit completes once
   * - a commit request close to an accepted ``cam_sof``
     - a frame start takes the commit if its ``cam_sof`` is at the pins at
       least 5 ``clk`` edges after the later of the commit write's address
       and data handshakes. Otherwise the next frame start takes it.
   * - a staging write while STATUS.PENDING is set
     - ignored, SLVERR; the committed set is unchanged
   * - a write of a *c4* register (0x050, 0x064, 0x078) in ``pqi`` or
       ``pqi_rev2``
     - written with OKAY, or ignored with SLVERR while STATUS.PENDING is
       set, as for every staging register
   * - a write of a *c4* register in ``pqi7``, with or without
       STATUS.PENDING
     - ignored, OKAY. A read of it returns 0 with OKAY, and no commit
       takes it
   * - a nine-tap kernel written to ``pqi7``
     - *c0* to *c3* are taken at their nine-tap addresses and *c4* is
       dropped, every write with OKAY. The responses do not tell the kernel
       length, the ID does
   * - STATUS.APPLIED cleared in the cycle that a commit completes
     - APPLIED reads 1 afterwards; the completion wins
   * - ``axil_rst_n`` while a commit is pending and not yet taken
     - the request is cancelled; PENDING reads 0
   * - ``axil_rst_n`` after a commit was taken and before it completed
     - the commit completes with the settings taken; PENDING clears and
       APPLIED is set then
   * - ``rst_n`` during a commit
     - the request, APPLIED and the active settings return to reset values
   * - two blobs close in one cycle's reach of the record FIFO
     - records are written one every four cycles; the order is free
   * - a strong blob closes while the record FIFO is full
     - if its area is at least MIN_AREA, the record is dropped and
       FIFO_OVERFLOW counts it; a smaller blob is not counted
   * - a write of MIN_AREA while STATUS.PENDING is set
     - ignored, SLVERR; the MIN_AREA that is committed is unchanged
   * - MIN_AREA written and committed while blobs of earlier frames are
       still open
     - they are judged with the MIN_AREA of their own frame; the new value
       applies from the first frame that the commit takes
   * - a commit with a new MIN_AREA at frame *f*, none at frame *f+1*, and a
       blob of frame *f+1* that closes after the first row of frame *f+2*
     - the blob is judged with the MIN_AREA committed at frame *f*
   * - MIN_AREA changes while frame indexes wrap past 255
     - no effect on the choice: a blob of the newest frame uses that frame's
       value and any other open blob uses the previous frame's
   * - ``axil_rst_n`` alone with MIN_AREA set
     - the staging MIN_AREA returns to 0; the active value and the blob
       unit's copies keep theirs until the next commit takes effect
   * - ``rst_n`` alone with MIN_AREA set
     - the active value and the blob unit's copies return to 0, so strong
       blobs are reported at every area; the staging value is kept
   * - a camera pixel and its reference arrive in the same cycle
     - they are paired; the reference FIFO passes a pixel through in its
       own latency
   * - ``cam_sof`` while the previous frame's blobs are open
     - they close after the new frame's first row has been scored
   * - ``rec_tready`` high for one cycle, then low
     - exactly one beat is taken
   * - a record's beat 1 is written in the cycle that the FIFO becomes full,
       and a closing blob finds it full (from revision 3)
     - the record takes the SEQUENCE before the drop, and the drop counts in
       a later cycle. A write and a drop never count in one cycle.
   * - a multiple of 128 reported blobs dropped between two records written
       (from revision 3)
     - SEQUENCE shows no gap, and the next record written has LOSS set
   * - reported blobs dropped after the last record written (from revision 3)
     - FIFO_OVERFLOW counts them as they are dropped, and the next record
       written shows the gap and LOSS
   * - COUNTER_CLEAR of RECORDS or FIFO_OVERFLOW (from revision 3)
     - SEQUENCE and LOSS are unchanged, so the next SEQUENCE no longer equals
       RECORDS + FIFO_OVERFLOW modulo 128
   * - ``rst_n`` alone while records wait in the record FIFO, with LOSS set
       (from revision 3)
     - the waiting records are discarded and counted nowhere. SEQUENCE and
       LOSS return to 0, and the first record after the reset carries
       SEQUENCE 0 without LOSS.
