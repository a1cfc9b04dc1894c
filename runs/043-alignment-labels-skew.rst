Stream alignment, run labels and pin skew
=========================================

Four faults were found by driving the RTL of 2a2bdfa at its ports at both
kernel lengths, three in the RTL and one in the clocking contract. This
record gives the tests that show them, the mends, and the working build of
all three levels laid out from the mended RTL (commit 2f75ac2, build folder
/var/cache/pqi-build, 8 threads a layout).

Faults and mends
----------------

* After ``rst_n`` alone the two streams could stay a frame apart for good.
  Each stream restarted its frame index at its own next taken frame start,
  and the reset could cost one stream a frame start that the other kept
  (the camera's frame start inside the reset or at the first two edges
  after it, or the reference's next frame start already in the FIFO). The
  trackers, the FIFO and the register behind ``ref_ready`` now run on
  through ``rst_n`` alone and are cleared only when both resets are low at
  one edge (commit 2481324, specification, section Resets).
* The position compare aliased. Rows saturated at 65,535, so past that row
  the next line's references compared behind and were dropped, and frame
  indices were compared modulo 4. The trackers now keep an 8-bit frame
  count and a 16-bit wrapping row, compared as signed differences (limits
  127 frames and 32,767 rows behind, section Input stage).
* After a line of one or two pixels, a run could take the label of the blob
  that ended two rows before, because labeller results were matched by
  row-parity bank and slot alone. Each run now carries a 3-bit row tag, and
  every such match compares it (commit 9c78296).
* The two clock pins had no allowed skew. The constraints now give every
  path between ``clk`` and ``axil_clk`` 15 ps more setup and hold
  uncertainty in both directions (commit 507808c), which times each
  crossing at the worse end of a skew of -15 to +15 ps. A source latency
  on ``axil_clk`` was tried first: the early sign-off run's sdc check
  refused it ("a source latency on a generated clock replaces the measured
  one"), and a mode of its own had no limits in the locked file.

Tests
-----

Seven runs of the simulator fail on the RTL of 2a2bdfa and pass on
2f75ac2, at nine and at seven taps (``make sim RUN=...`` on a copy with
rtl/ of 2a2bdfa, then ``make sim`` and ``make sim LEVEL=pqi7`` on
2f75ac2, all 23 runs passed at each length). Lines from the failing runs:

.. code-block:: text

   align_release  BENCH FAIL: read of register 0x100 gave 0x00000040, expected 0x00000000
   align_third    BENCH FAIL: cycle 1898: read of register 0x100 gave 0x00000010, expected 0x00000000
   rowwrap        read of register 0x100 gave 0x000000b4, expected 0; 9 records, expected 10
   refstall       137 unexpected records, such as frame 44 cols 0-15 rows 0-2
   shortline      BENCH FAIL: cycle 7982: unexpected record: frame 5 cols 0-0 rows 10-10 score 17752 area 1

The design's bench holds twelve runs at most, so the new runs (``rowwrap``,
``align_release``, ``align_inside``, ``align_ahead``, ``align_third``,
``refstall``) join each level's second bench, and the shortline cases were
extended in place. The function checks of the sign-off command (``--only
lock,design,bench,coverage,mutants -j 4``) passed on ``pqi`` and ``pqi7``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pqi``
     - ``pqi7``
   * - lines / branches, design's bench
     - 99.7% / 98.8%
     - 99.7% / 98.8%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Both levels left the same two survivors: a constant bit of
``cfg_weights``' reset value (rtl/pqi_csr.sv line 372) and
``joined_now[2]`` stuck at 0 in the run builder (rtl/pqi_blob_runs.sv line
296). No test was written for either in this run.

Layout
------

The row tags and the wider trackers add 82 ``clk`` flops to each level, so
the stitch stopped ("clk has 12707 scan flops, the pin table's chains hold
12690") until the chain tables were cut again: 7 x 852 + 8 x 851 in the
nine-tap outlines and 6 x 767 + 9 x 766 in ``pqi7``, with the ``axil_clk``
chains unchanged (409, 373). In ``pqi7`` chain 10 ends on a flop of the
blob unit and repair drives its scan_out through a buffer and ten
inverters; the floorplan check gave up after eight repeaters and called it
broken, and now follows up to 24.

.. list-table:: Router figures of the working build at SS and FF (ps)
   :header-rows: 1

   * - level
     - synthesized cells
     - setup at global route
     - setup after routing
     - hold after routing
     - floorplan check, placed / final
   * - ``pqi``
     - 55,562
     - +29.9
     - +36.3
     - +13.4
     - 82 / 82 passed
   * - ``pqi_rev2``
     - 55,562
     - +37.7
     - +43.1
     - +11.3
     - 85 / 85 passed
   * - ``pqi7``
     - 50,253
     - +30.4
     - +36.3
     - +12.8
     - 76 / 76 passed

The layout with the register block's fence (7c47b26) had +27.5, +37.7 and
+14.3 ps of routed setup by the same estimate. These are the router's figures; sign-off's come from the
release builds (run record "Release 3.0 builds").
