The frame mark
==============

The frame mark is the trial change of release 2.0's metal-only ECO. Software
writes a frame number into FRAME_MARK, and FRAME_MARK.MATCH reads 1 while the
low byte of FRAMES equals it, so a driver can wait for a given frame with one
bit. The change also raises the revision in the ID from 0x02 to 0x03
(ID 0x5051_4903). It is kept out of the release: the patches apply to copies
under build/eco/frame_mark/src (``make eco-sources ECO_NAME=frame_mark``).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x020
     - FRAME_MARK
     - RW
     - 7:0 MARK, 8 MATCH (RO)
     - 0x100
     - MATCH is 1 while FRAMES[7:0] equals MARK; bits 31:9 read 0

The mark sits on ``axil_clk`` in the register block and is not part of the
active bank, so a write takes effect at once and is accepted while
STATUS.PENDING is set. Byte 0 is written when ``axil_wstrb[0]`` is set, and
``axil_rst_n`` clears it. MATCH compares with the FRAMES counter over the
synchronous crossing by which every counter is read.

The testbench checks the register in the ``commit`` run (strobes, a write
while a commit is pending) and through the resets of the ``resets`` run. Every
run then ends with FRAME_MARK on the last FRAMES count and with each of its
eight bits flipped in turn, which a compare that ignores bit 7 fails.
