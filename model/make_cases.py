#!/usr/bin/env python3
"""Writes the testbench cases, one file per run: the nine-tap cases to
tests/cases/ and the seven-tap cases of pqi7 to tests/cases7/."""

import argparse
import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pqi_model as pm  # noqa: E402
from cases import (Case, Settings, span, WEAK, STRONG, IDENTITY, SMOOTH, SLVERR,  # noqa: E402
                   READ_NONZERO, READ_RECEIVED, READ_ANY, TREADY_HIGH, TREADY_PATTERN,
                   TREADY_RANDOM, TREADY_LOW, CTL_MARK, CTL_PROBE, CTL_SIMUL, CTL_WAITIDLE,
                   CTL_TESTMODE, CTL_COMMAND, TEST_ENTER, TEST_CORE_PULSE, TEST_AXIL_PULSE,
                   TEST_LEAVE, rng_for)

COMMAND = "python3 model/make_cases.py"
TESTS_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests")
CASE_DIRS = {9: os.path.join(TESTS_DIR, "cases"), 7: os.path.join(TESTS_DIR, "cases7")}


BRIGHT = (1100, 1000, 900)
PEAKED = ((700, 120, 40, 10, -6),) * 3


def blob_settings(width, kernel=IDENTITY, low=100, high=400, weights=(16, 16, 16), min_area=0):
    return Settings(width=width, thresh_low=low, thresh_high=high, weights=weights, kernel=kernel,
                    min_area=min_area)


def rect(rows, col0, col1, delta=STRONG):
    return {r: [span(col0, col1, delta)] for r in rows}


def merge_rows(*maps):
    out = {}
    for m in maps:
        for r, spans in m.items():
            out.setdefault(r, []).extend(spans)
    return out


# Runs

def workload(taps):
    c = Case("workload", taps=taps)
    c.figure = True
    settings = Settings(width=4096, thresh_low=100, thresh_high=300, weights=(40, 24, 16),
                        kernel=SMOOTH)
    c.commit(settings)
    c.applied()
    stall = {r: dict(stall_pct=10) for r in range(16)}
    defects = merge_rows(
        rect(range(1, 4), 300, 339, (400, 300, 200)),
        rect(range(2, 3), 1200, 1499, (900, 900, 900)),
        rect(range(3, 5), 2050, 2053, (1200, 200, -400)),
        rect(range(1, 3), 3000, 3005, (180, 180, 180)),
        rect(range(4, 6), 4090, 4095, (-700, -600, -500)),
    )
    c.frame(9, width=4096, defects=defects, idle=404, noise=3, ref_opts=stall)
    c.finish(rows=7, width=4096, idle=404)
    c.expect_records_min = 4
    return c


def gaps(taps):
    c = Case("gaps", taps=taps)
    width = 20
    c.tready = (TREADY_PATTERN, 0)
    c.commit(blob_settings(width, kernel=SMOOTH, low=60, high=250, weights=(24, 16, 16)))
    c.applied()
    idles = [0, 1, 2, 3, 5, 8, 13, 20, 0, 40, 1, 0, 30]
    lengths = [1, 2, 3, 1, 7, 1, 15, 4]
    line = 0
    for f in range(5):
        rows = 10
        gap_map = {}
        for r in range(rows):
            gap_pos = 1 + line % (width - 1)
            comb = 3 if line % 5 == 4 else 0
            gap_map[r] = ((gap_pos, lengths[line % len(lengths)]), comb)
            line += 1
        defects = merge_rows(
            rect(range(1 + f % 3, 3 + f % 3), 2 + f, 5 + f, STRONG),
            rect(range(5, 7), 12, 16 + f % 3, (800, 700, 600)),
            rect([8], 0, 1, (1500, 1500, 1500)) if f % 2 else {},
        )
        ref_opts = {r: dict(stall_pct=30) for r in range(rows)}
        base = line
        c.frame(rows, width=width, defects=defects, gaps=gap_map, ref_opts=ref_opts,
                idle=lambda r, base=base: idles[(base + r) % len(idles)])
    c.finish()
    c.expect_records_min = 8
    return c


def blobs(taps):
    c = Case("blobs", taps=taps)
    width = 32
    c.commit(blob_settings(width))
    c.applied()
    idle = 70

    # Merges, U shapes, diagonal contact and a near miss
    a = merge_rows(
        rect(range(1, 5), 2, 3), rect(range(1, 5), 8, 9, WEAK), rect([5], 2, 9, WEAK),
        rect([1], 14, 20, WEAK), rect(range(2, 5), 14, 15, WEAK), rect(range(2, 5), 19, 20),
        rect([7], 24, 25), rect([8], 26, 27),
        rect([7], 2, 3), rect([8], 5, 6),
        rect(range(9, 11), 10, 14, WEAK),
        rect(range(9, 11), 18, 24, WEAK), rect([10], 21, 21, (400, 400, 400)),
        rect(range(1, 3), 30, 31), rect(range(9, 11), 0, 0),
        # A V whose arms meet at the bottom, merging two older blobs
        rect([12], 16, 17), rect([12], 25, 26), rect([13], 18, 19), rect([13], 23, 24),
        rect([14], 20, 22),
    )
    c.frame(16, width=width, defects=a, idle=idle)

    # Label reuse: the label absorbed by a merge must not serve a new run in the same row
    b = {}
    for base_row, base_col in ((2, 0), (7, 0), (12, 4)):
        b = merge_rows(b, {
            base_row: [span(base_col + 0, base_col + 3), span(base_col + 8, base_col + 11)],
            base_row + 1: [span(base_col + 0, base_col + 1), span(base_col + 3, base_col + 9),
                           span(base_col + 20, base_col + 22)],
            base_row + 2: [span(base_col + 0, base_col + 1)],
        })
    c.frame(17, width=width, defects=b, idle=idle)

    # Runs on every other pixel: under one run, then alone, then merging diagonally
    comb = {
        2: [span(0, 31, WEAK), span(7, 7)],
        3: [span(0, 30, STRONG, step=2)],
        6: [span(0, 30, STRONG, step=2)],
        7: [span(1, 31, WEAK, step=2)],
        10: [span(1, 31, WEAK, step=2)],
    }
    c.frame(14, width=width, defects=comb, idle=idle)

    # Merges and back-to-back updates of one label (feature-table forwarding)
    d = merge_rows(
        {2: [span(0, 1), span(4, 5, WEAK), span(8, 9, WEAK)]},
        {3: [span(1, 8, WEAK)]},
        {4: [span(0, 2, WEAK), span(4, 6, WEAK)]},
        {5: [span(0, 6, WEAK, step=2)]},
        {2: [span(16, 17, WEAK), span(20, 21, WEAK), span(24, 25), span(28, 29, WEAK)]},
        {3: [span(16, 29, WEAK)]},
        {4: [span(16, 16, WEAK), span(18, 18, WEAK), span(20, 20, WEAK)]},
        {8: [span(0, 0), span(2, 2, WEAK), span(4, 4, WEAK)]},
        {9: [span(1, 1, WEAK), span(3, 3, WEAK), span(5, 5, WEAK)]},
        {10: [span(0, 5, WEAK)]},
    )
    c.frame(14, width=width, defects=d, idle=idle)

    # A run that ends in the last column of a frame's last row is reported only
    # when the next frame's first scored row starts. Camera gaps in the first
    # columns of the line that scores that row (line `half`) leave bubbles
    # between the two rows. The gap after column half - 1 of that line is the
    # bubble in which the horizontal window already holds the new row's first
    # pixel at its centre but has not yet scored it.
    c.frame(6, width=width, defects=merge_rows(rect([5], 26, 31), rect([4], 0, 3)), idle=idle)
    h = c.half
    c.frame(6, width=width, defects=merge_rows(rect([0], 28, 31), rect([0, 1], 0, 1)), idle=idle,
            gaps={r: ((pos, 5), 0) for r, pos in ((h - 1, h - 2), (h, h), (h + 1, h + 2))})
    # Frame F has four rows and the next one starts with a short line: F's row 0
    # is followed by the next frame's row 1, which must not connect to it
    c.frame(4, width=width, defects=rect([0], 4, 9), idle=idle)
    c.frame(8, width=width, defects=rect([1], 6, 12), short_lines={0: 12}, idle=idle)
    min_area_sizes(c, width, idle)
    c.finish(idle=idle)
    c.expect_records_min = 20
    return c


def min_area_sizes(c, width, idle):
    """Blobs on either side of MIN_AREA, merged arms, weak blobs, 255 and back to 0."""
    sized = lambda m: blob_settings(width, min_area=m)

    # MIN_AREA 7: areas 6, 7 and 8 in one row and over two rows, arms of 3
    # that merge into 7, a merge that stays at 5, and a weak blob of 32. The
    # control thread waits for the camera before each commit, so that no
    # frame start before the camera's wait takes it.
    c.ctl_waits_for_cam()
    c.commit(sized(7))
    c.applied()
    c.frame(12, width=width, idle=idle, defects=merge_rows(
        {1: [span(0, 5), span(8, 14), span(17, 24), span(28, 28)]},
        rect(range(3, 6), 0, 0), rect(range(3, 6), 2, 2), rect([6], 1, 1),
        rect(range(3, 6), 5, 5, WEAK), rect(range(3, 6), 7, 7), rect([6], 6, 6, WEAK),
        rect(range(3, 5), 10, 10), rect(range(3, 5), 12, 12), rect([5], 11, 11),
        rect(range(3, 7), 16, 23, WEAK),
        rect([8, 9], 0, 2), rect([8, 9], 5, 7), rect([9], 8, 8),
    ))

    # MIN_AREA 128: areas 128, 127 and 129
    c.ctl_waits_for_cam()
    c.commit(sized(128))
    c.applied()
    c.frame(14, width=width, idle=idle, defects=merge_rows(
        rect(range(1, 9), 0, 15), rect(range(1, 10), 18, 31), rect([10], 18, 18)))
    c.frame(12, width=width, idle=idle, defects=merge_rows(
        rect(range(1, 9), 0, 15), rect([9], 0, 0), rect([5], 20, 20)))

    # MIN_AREA 255: areas 256, 254, 255 and 510, whose low bytes are below
    # 255, and a weak blob of 288
    c.ctl_waits_for_cam()
    c.commit(sized(255))
    c.applied()
    c.frame(22, width=width, idle=idle, defects=merge_rows(
        rect(range(1, 9), 0, width - 1),
        rect(range(11, 18), 0, width - 1), rect([18], 0, width - 3)))
    c.frame(22, width=width, idle=idle, defects=merge_rows(
        rect(range(1, 8), 0, width - 1), rect([8], 0, width - 2),
        rect(range(10, 19), 0, width - 1, WEAK)))
    c.frame(20, width=width, idle=idle, defects=merge_rows(
        rect(range(1, 16), 0, width - 1), rect([16], 0, width - 3)))

    # The first scored pixel of a frame need not be in row 0: this frame's
    # first line is short, so its row 1 rotates the copies, and the blob in
    # the last scored row of the frame before closes after it
    c.ctl_waits_for_cam()
    c.commit(sized(7))
    c.applied()
    c.frame(8, width=width, idle=idle, defects=merge_rows(rect([2], 20, 24), rect([4], 2, 6)))
    c.ctl_waits_for_cam()
    c.commit(sized(3))
    c.applied()
    c.frame(8, width=width, idle=idle, short_lines={0: 12},
            defects=merge_rows(rect([1], 2, 6), rect([3], 10, 11), rect([3], 20, 22)))

    # Back to 0: a one-pixel blob is reported again
    c.ctl_waits_for_cam()
    c.commit(sized(0))
    c.applied()
    c.frame(8, width=width, idle=idle, defects=merge_rows(rect([2], 4, 4), rect([4], 12, 13, WEAK)))


def close128(taps):
    c = Case("close128", taps=taps)
    width = 256
    c.label_limit = 128
    c.commit(blob_settings(width))
    c.applied()
    idle = 300
    c.frame(12, width=width, defects={4: [span(0, 254, STRONG, step=2)]}, idle=idle)
    c.frame(12, width=width, defects={11: [span(1, 255, STRONG, step=2)]}, idle=idle)
    # Labels freed in a scattered order, then taken again by new blobs that merge in pairs
    c.frame(12, width=width, idle=idle, defects={
        2: [span(0, 254, STRONG, step=2)],
        3: [span(0, 254, WEAK, step=6)],
        5: [span(0, 237, STRONG, step=3)],
        6: [span(1, 2, WEAK)] + [span(6 * k + 1, 6 * k + 2, WEAK) for k in range(1, 40)],
    })

    # 128 blobs on the odd columns, each even column of the next row joins two:
    # 127 merges in 254 cycles leave one blob
    c.frame(8, width=width, idle=idle, defects={
        2: [span(1, 255, STRONG, step=2)],
        3: [span(2, 254, WEAK, step=2)],
    })

    # Two new labels in consecutive cycles at a row boundary (the last column of
    # one row and the first of the next) while every label from 24 up is busy:
    # the second takes the highest free label, which lies below 24. Labels 0, 5
    # and 17 close in the idle time before row 4, which the model counts as
    # still busy, so this frame is allowed 130.
    wide = 260
    c.ctl_waits_for_cam()
    c.commit(blob_settings(wide))
    c.applied()
    kept = [span(col, col, STRONG) for col in range(2, 256, 2) if col not in (10, 34)]
    c.frame(8, width=wide, idle=idle, defects={
        2: [span(0, 254, STRONG, step=2)],
        3: list(kept),
        4: kept + [span(wide - 1, wide - 1, STRONG)],
        5: [span(0, 0, STRONG)] + kept + [span(wide - 1, wide - 1, STRONG)],
    })
    c.frame_label_limits[c.frame_seq] = 130
    c.finish(idle=idle)
    c.expect_records_min = 256
    return c


def commit(taps):
    c = Case("commit", taps=taps)
    first = Settings(width=24, thresh_low=80, thresh_high=300, weights=(16, 16, 16), kernel=SMOOTH)
    a = dataclasses.replace(first, width=16)
    b = dataclasses.replace(a, thresh_low=100, thresh_high=250, weights=(24, 12, 8))

    # A wider frame first, so the memory past column 16 holds known rows
    c.commit(first)
    c.applied()
    c.frame(9, width=24, defects=rect(range(2, 4), 8, 11, BRIGHT))
    c.commit(a)
    c.applied()
    c.frame(9, width=16, defects=rect(range(2, 4), 3, 6, BRIGHT))

    # Frame start at every offset of an update sequence
    amb = 0
    current = a
    for i, offset in enumerate(range(0, 64)):
        new = b if current is a else a
        amb += 1
        c.amb_count = amb
        c.ctl_waits_for_cam()
        c.ctl_marker += 1
        c.ctl_ops.append(dict(op=CTL_MARK, marker=c.ctl_marker))
        c.delay(8)
        c.cam_ops.append(("wait", c.ctl_marker))
        c.cam_events.append(pm.Unknown())
        c.idle(offset)
        c.program(new)
        c.write(pm.REG_CTRL, 1, amb=amb)
        c.commit_state = "pending"
        c.cam_events.append(pm.Commit(c.staged(), amb=amb))
        # A staging write while the commit is pending is refused and changes
        # nothing. An absent coefficient is no staging register and answers OKAY.
        c.write(pm.REG_THRESH_LOW, 0x1234, resp=SLVERR)
        absent = pm.absent_coefficients(c.taps)
        if absent:
            c.write(absent[i % len(absent)], 0x0FFF)
        if i % 4 == 1:
            c.write(pm.REG_CTRL, 1)
        c.read(pm.REG_THRESH_LOW, new.thresh_low)
        c.read(pm.REG_STATUS, 1, 1)
        c.frame(8, width=16, defects=rect(range(2, 4), 2 + i % 8, 5 + i % 8, BRIGHT), amb=amb)
        c.applied()
        c.frame(8, width=16, defects=rect(range(1, 2), 9 - i % 6, 12 - i % 6, BRIGHT))
        current = new
        # APPLIED must stay clear when no commit is pending
        c.ctl_waits_for_cam()
        c.read(pm.REG_STATUS, 0, 3)

    # STATUS.APPLIED cleared as the commit completes: the completion wins, so
    # APPLIED reads 1 while the clear comes first or meets it, and 0 after.
    # The first centre row reaches the score stage as line `half` arrives.
    for offset in range(8, 40):
        c.commit()
        c.start_frame()
        for r in range(8):
            if r == c.half:
                c.ctl_waits_for_cam()
                c.delay(offset)
                c.write(pm.REG_STATUS, 2)
            c.line(r, 16, sof=(r == 0))
        c.ctl_waits_for_cam()
        c.read(pm.REG_STATUS, 2, mask=3, then=0, restart=(offset == 8))
        c.write(pm.REG_STATUS, 2)
        c.commit_state = None
    c.sweep_end()

    # Settings change between frames, including the width. The new width
    # empties the line buffer, so the last `half` rows of the frame before
    # are never scored, and the defect lies two rows above them.
    c.commit(dataclasses.replace(first, thresh_low=90))
    c.applied()
    c.frame(9, width=24, defects=rect(range(7 - c.half, 9 - c.half), 17, 22, BRIGHT))
    c.commit(dataclasses.replace(b, width=20))
    c.write(pm.REG_CTRL, 1)
    c.read(pm.REG_STATUS, 1, 3)
    c.applied()
    c.frame(9, width=20, defects=rect(range(6, 8), 0, 3, BRIGHT))

    # Byte strobes, masked bits, both write orders and slow response ready
    c.write(pm.REG_WEIGHTS, 0xAABBCCDD, strb=0b0010)
    c.write(pm.REG_THRESH_HIGH, 0x12345678, strb=0b0001, aw_delay=3)
    c.write(pm.REG_THRESH_LOW, 0xFFFF0050, w_delay=3, b_delay=4)
    c.write(pm.REG_ACTIVE_WIDTH, 0xFFFFFFFF, strb=0b1100)
    c.write(pm.REG_KERNEL + 4, 0xFFFFF0C8, aw_delay=1, w_delay=2)
    for addr in (pm.REG_WEIGHTS, pm.REG_THRESH_HIGH, pm.REG_THRESH_LOW, pm.REG_ACTIVE_WIDTH,
                 pm.REG_KERNEL + 4):
        c.read(addr, c.staging[addr], r_delay=3)
    c.write(pm.REG_ACTIVE_WIDTH, 0x0000FFFF, strb=0b0011)
    c.read(pm.REG_ACTIVE_WIDTH, 0x1FFF)
    c.ctl_ops.append(dict(op=CTL_SIMUL, addr=pm.REG_THRESH_HIGH, new=0x0123,
                          old=c.staging[pm.REG_THRESH_HIGH]))
    c.staging[pm.REG_THRESH_HIGH] = 0x0123
    c.write(pm.REG_CTRL, 0, strb=0xF)
    c.write(pm.REG_CTRL, 1, strb=0xE)
    c.read(pm.REG_STATUS, 0, 3)
    final = dataclasses.replace(b, width=20, kernel=IDENTITY)
    c.commit(final)
    c.applied()
    c.frame(9, width=20, defects=rect(range(2, 3), 10, 12))
    min_area_register(c, final)
    c.finish(width=20)
    c.expect_records_min = 10
    return c


def min_area_register(c, settings):
    """MIN_AREA takes byte 0 alone, and a write while a commit is pending is refused."""
    c.write(pm.REG_MIN_AREA, 0xFFFFFF06, strb=0b1110)
    c.read(pm.REG_MIN_AREA, 0)
    c.write(pm.REG_MIN_AREA, 0xA5A5A506, strb=0b0001)
    c.read(pm.REG_MIN_AREA, 0x06)
    c.write(pm.REG_MIN_AREA, 0x12345678, aw_delay=2)
    c.read(pm.REG_MIN_AREA, 0x78, r_delay=2)
    c.ctl_ops.append(dict(op=CTL_SIMUL, addr=pm.REG_MIN_AREA, new=0x05, old=0x78))
    c.staging[pm.REG_MIN_AREA] = 0x05

    # Committed at 6; the refused 2 would report the 5-pixel blob
    c.commit(dataclasses.replace(settings, min_area=6), wait=False)
    c.write(pm.REG_MIN_AREA, 2, resp=SLVERR)
    c.read(pm.REG_MIN_AREA, 6)
    c.read(pm.REG_STATUS, 1, 1)
    c.cam_waits_for_ctl()
    c.applied()
    c.frame(9, width=settings.width, defects=merge_rows(
        rect([2], 1, 5), rect([2], 8, 13), rect([5], 1, 7), rect([7], 14, 15)))
    c.read(pm.REG_MIN_AREA, 6)


def resets(taps):
    c = Case("resets", taps=taps)
    width = 16
    # Every staging register away from its reset value, so every reset shows
    settings = blob_settings(width, kernel=SMOOTH)
    c.read_all_registers()
    for addr in (0x020, 0x03C, 0x07C, 0x0FC, 0x11C, 0x17C, 0x184, 0xFFC):
        c.read(addr, 0, resp=SLVERR)
    for addr in (pm.REG_ID, pm.counter_address("RECORDS"), 0x0FC, 0x184):
        c.write(addr, 0xFFFFFFFF, resp=SLVERR)
    # Coefficients past a seven-tap kernel take writes with OKAY and still read 0
    for addr in pm.absent_coefficients(c.taps):
        c.write(addr, 0xFFFFFFFF)
        c.read(addr, 0)
    c.read(pm.REG_ID, c.id_value())
    c.write(pm.REG_STATUS, 0)
    c.commit(settings)
    c.applied()
    c.frame(10, defects=rect(range(1, 3), 3, 6, BRIGHT))

    # Core reset alone, mid-line, at the minimum length; one record is out before it
    c.start_frame()
    d = merge_rows(rect([1, 2], 8, 10, BRIGHT), rect([9], 2, 4, BRIGHT))
    for r in range(11):
        c.line(r, width, sof=(r == 0), defects=d.get(r, ()))
    c.core_reset(length=6, delay=7)
    for r in range(10, 14):
        c.line(r, width, defects=[span(1, 14, BRIGHT)])
    # An access in the first cycle after the reset, then every register
    c.read(pm.REG_STATUS, 0)
    c.read_all_registers()
    # A block that has not been set up reports nothing, however large the difference.
    # The lines are full width, so they are scored, and the camera pixel drives BY
    # to where any BY weight of 32 or more saturates the score at 65535, which is
    # the only score that reaches the reset thresholds.
    c.cam_waits_for_ctl()
    c.frame(7, width=4096, defects={r: [span(0, 4095, (4095, 0, 4095), absolute=True)]
                                    for r in range(7)})
    # The commit must not reach the frame start of the frame above
    c.ctl_waits_for_cam()
    c.commit()
    c.applied()
    c.frame(10, defects=rect(range(2, 4), 9, 12, BRIGHT))

    # AXI4-Lite reset alone, mid-frame: the pipeline runs on with its settings
    c.start_frame()
    for r in range(10):
        c.line(r, width, sof=(r == 0), defects=rect([6, 7], 4, 7, BRIGHT).get(r, ()))
        if r == 3:
            c.ctl_waits_for_cam()
            c.axil_reset(12)
            c.read(pm.REG_STATUS, 0, 1)
            c.read_all_registers(core_fresh=False)
    c.commit(settings)
    c.applied()
    c.frame(10, defects=rect(range(3, 5), 1, 2, BRIGHT))

    # AXI4-Lite reset after the frame start took a commit and before it completed
    other = dataclasses.replace(settings, thresh_high=200, weights=(40, 8, 8))
    c.commit(other)
    c.start_frame()
    for r in range(10):
        c.line(r, width, sof=(r == 0), defects=rect([4, 5], 3, 7, BRIGHT).get(r, ()))
        if r == 0:
            c.ctl_waits_for_cam()
            c.axil_reset(12)
            for addr, value in sorted(c.staging.items()):
                c.read(addr, value)
    c.poll(pm.REG_STATUS, 2, 3)
    c.write(pm.REG_STATUS, 2)
    c.commit_state = None
    c.commit(settings)
    c.applied()
    c.frame(10, defects=rect(range(3, 5), 9, 12, BRIGHT))

    # Both resets together, in either order
    c.start_frame()
    for r in range(8):
        c.line(r, width, sof=(r == 0))
        if r == 4:
            c.ctl_waits_for_cam()
            full = c.arm_reset(core_len=6, axil_len=12, core_delay=0, axil_delay=3)
            c.wait_resets()
            c.cam_events.append(pm.CoreReset(full=full))
            c.commit_state = None
    c.read(pm.REG_ID, c.id_value())
    c.read_all_registers()
    c.commit(settings)
    c.applied()
    c.start_frame()
    for r in range(8):
        c.line(r, width, sof=(r == 0), defects=rect([1, 2], 5, 6, BRIGHT).get(r, ()))
        if r == 5:
            c.ctl_waits_for_cam()
            full = c.arm_reset(core_len=8, axil_len=12, core_delay=5, axil_delay=0)
            c.wait_resets()
            c.cam_events.append(pm.CoreReset(full=full))
            c.commit_state = None
    c.read(pm.REG_STATUS, 0)
    c.read_all_registers()

    # Every staging register differs from its reset value in each byte, then the
    # shortest AXI4-Lite reset, and every one must read its reset value at once
    for addr in sorted(c.staging):
        c.write(addr, 0x5A5A5A if addr == pm.REG_WEIGHTS else 0x0A5A)
    c.axil_reset(12)
    for addr, value in sorted(c.staging.items()):
        c.read(addr, value)

    # AXI4-Lite reset in every cycle of a write and of a read
    for k in range(10):
        c.arm_reset(axil_len=12, axil_delay=k)
        c.write(pm.REG_THRESH_LOW, 0x00AA, check=False, b_delay=k % 3)
        c.wait_resets()
        c.read(pm.REG_THRESH_LOW, 0xFFFF)
    for k in range(8):
        c.arm_reset(axil_len=12, axil_delay=k)
        c.read(pm.REG_ID, c.id_value(), check=False, r_delay=k % 3)
        c.wait_resets()
        c.read(pm.REG_ID, c.id_value())
    # A commit cut by the AXI4-Lite reset is cancelled if it got through
    for k in range(8):
        c.arm_reset(axil_len=12, axil_delay=k)
        c.write(pm.REG_CTRL, 1, check=False)
        c.wait_resets()
        c.read(pm.REG_STATUS, 0, 1)
    # The core reset leaves the AXI4-Lite slave responsive
    for k in range(8):
        c.arm_reset(core_len=6, core_delay=k)
        c.read(pm.counter_address("FRAMES"), mode=READ_ANY)
        c.wait_resets()
        c.arm_reset(core_len=6, core_delay=k)
        c.write(pm.REG_CTRL, 1)
        c.wait_resets()
    # A clean core reset clears any request that survived the ones above
    c.arm_reset(core_len=6)
    c.wait_resets()
    c.cam_events.append(pm.CoreReset())
    c.read(pm.REG_STATUS, 0)

    # Commands performed as rst_n is released, at every clk offset. A commit
    # performed at or after the first edge with rst_n high must be pending
    # afterwards, and one performed before it is lost with the reset. The clears
    # find nothing to clear after a core reset, so they are only run through.
    for addr, data in ((pm.REG_CTRL, 1), (pm.REG_COUNTER_CLEAR, 0x7F), (pm.REG_STATUS, 2)):
        for core_delay in range(8):
            for write_delay in (0, 1):
                c.ctl_ops.append(dict(op=CTL_COMMAND, addr=addr, data=data, core_delay=core_delay,
                                      core_len=6, write_delay=write_delay,
                                      commit=addr == pm.REG_CTRL))
        if addr == pm.REG_CTRL:
            c.sweep_end(commands=True)
    c.cam_events.append(pm.CoreReset())
    c.read(pm.REG_STATUS, 0)
    for name in pm.COUNTER_NAMES:
        c.read(pm.counter_address(name), 0)

    # Core reset in every cycle of a record transfer
    c.program(settings)
    for k in range(6):
        c.set_tready(TREADY_LOW)
        c.commit()
        c.applied()
        c.start_frame()
        c.optional_fseq.add(c.frame_seq)
        for r in range(12):
            c.line(r, width, sof=(r == 0), defects=rect([1, 2], 6, 9, BRIGHT).get(r, ()))
        c.ctl_ops.append(dict(op=CTL_PROBE, pattern=0b0110_1010 >> (k % 2), length=8,
                              offset=k, core_len=6))
        c.cam_events.append(pm.CoreReset())
        c.commit_state = None
        c.set_tready(TREADY_HIGH)
    c.commit()
    c.applied()
    c.frame(10, defects=rect(range(2, 4), 10, 13, BRIGHT))

    # Test mode bypasses both synchronizers: a reset of one edge acts at once.
    # Every clock gate is open in test mode, so the section ends with both resets.
    c.ctl_waits_for_cam()
    c.read(pm.counter_address("FRAMES"), mode=READ_NONZERO)
    c.ctl_ops.append(dict(op=CTL_TESTMODE, step=TEST_ENTER))
    c.read(pm.REG_ID, c.id_value())
    c.read(pm.counter_address("FRAMES"), mode=READ_NONZERO)
    c.ctl_ops.append(dict(op=CTL_TESTMODE, step=TEST_CORE_PULSE))
    c.cam_events.append(pm.CoreReset())
    c.commit_state = None
    c.width = 4096
    for name in pm.COUNTER_NAMES:
        c.read(pm.counter_address(name), 0)
    c.ctl_ops.append(dict(op=CTL_TESTMODE, step=TEST_AXIL_PULSE))
    c.read(pm.REG_ID, c.id_value())
    c.ctl_ops.append(dict(op=CTL_TESTMODE, step=TEST_LEAVE))
    full = c.arm_reset(core_len=6, axil_len=12)
    c.wait_resets()
    c.cam_events.append(pm.CoreReset(full=full))
    c.read_all_registers()
    c.commit(settings)
    c.applied()
    min_area_resets(c, width)
    c.finish()
    c.expect_records_min = 6
    return c


def min_area_resets(c, width):
    """MIN_AREA through each reset alone and both together, in mid-frame."""
    def pairs(rows, small=(1, 3), large=(8, 13)):
        return merge_rows(*[merge_rows(rect([r], *small), rect([r], *large)) for r in rows])

    # AXI4-Lite reset: the staging value returns to 0, and the frames up to
    # the next commit keep 5, also the last row that closes after it
    c.frame(8)
    c.commit(blob_settings(width, min_area=5))
    c.applied()
    c.start_frame()
    d = pairs([2, 7])
    for r in range(10):
        c.line(r, width, sof=(r == 0), defects=d.get(r, ()))
        if r == 4:
            c.ctl_waits_for_cam()
            c.axil_reset(12)
            c.read(pm.REG_MIN_AREA, 0)
    c.frame(10, defects=pairs([3, 9]))
    c.ctl_waits_for_cam()
    c.commit(blob_settings(width))
    c.applied()
    c.frame(10, defects=pairs([2]))

    # Core reset: the staging value is kept and comes back with the next commit
    c.program(blob_settings(width, min_area=5))
    c.commit()
    c.applied()
    c.start_frame()
    for r in range(12):
        c.line(r, width, sof=(r == 0), defects=pairs([1]).get(r, ()))
        if r == 9:
            c.core_reset(delay=5)
    c.read(pm.REG_MIN_AREA, 5)
    c.commit()
    c.applied()
    c.frame(10, defects=pairs([2, 5]))

    # Both together: the staging value returns to 0, and a new one is committed
    c.start_frame()
    for r in range(8):
        c.line(r, width, sof=(r == 0))
        if r == 5:
            c.ctl_waits_for_cam()
            full = c.arm_reset(core_len=6, axil_len=12, core_delay=2, axil_delay=0)
            c.wait_resets()
            c.cam_events.append(pm.CoreReset(full=full))
            c.commit_state = None
    c.read(pm.REG_MIN_AREA, 0)
    c.commit(blob_settings(width, min_area=4))
    c.applied()
    c.read(pm.REG_MIN_AREA, 4)
    c.frame(10, defects=pairs([2, 6], small=(1, 3), large=(8, 11)))


def overflow(taps):
    c = Case("overflow", taps=taps)
    wide = 600
    c.check_budget = True
    c.commit(blob_settings(wide))
    c.applied()
    idle = 700

    # More than 256 runs in one row, all joined to one blob
    c.frame(8, width=wide, idle=idle, defects={
        2: [span(0, wide - 1, WEAK), span(5, 5)],
        3: [span(0, wide - 1, STRONG, step=2)],
        4: [span(0, wide - 1, WEAK)],
    })

    # More than 128 open blobs in one row
    c.frame(10, width=wide, idle=idle, defects={3: [span(0, 398, STRONG, step=2)]})
    blob_fseq = c.frame_seq

    # A full record FIFO: 100 records while the stream does not take any
    c.ctl_waits_for_cam()
    c.set_tready(TREADY_LOW)
    c.cam_waits_for_ctl(hold_ref=False)
    c.frame(10, width=wide, idle=idle, defects={3: [span(0, 396, STRONG, step=4)]})
    fifo_fseq = c.frame_seq
    c.frame(6, width=wide, idle=idle)
    c.ctl_waits_for_cam()
    c.set_tready(TREADY_HIGH)
    c.optional_fseq.update([blob_fseq, fifo_fseq])
    c.label_limit = 1000
    c.frame(8, width=wide, idle=idle)
    c.ctl_waits_for_cam()
    c.ctl_ops.append(dict(op=CTL_WAITIDLE, cycles=1500))
    c.read(pm.counter_address("RUN_OVERFLOW"), 44)
    c.read(pm.counter_address("BLOB_OVERFLOW"), mode=READ_NONZERO)
    c.read(pm.counter_address("FIFO_OVERFLOW"), mode=READ_NONZERO)
    c.read(pm.counter_address("RECORDS"), mode=READ_RECEIVED)

    # Counter clear: a write without the byte strobe clears nothing
    c.write(pm.REG_COUNTER_CLEAR, 0x7F, strb=0b1110)
    c.read(pm.counter_address("RUN_OVERFLOW"), 44)
    c.write(pm.REG_COUNTER_CLEAR, 0x7F)
    for name in pm.COUNTER_NAMES:
        c.read(pm.counter_address(name), 0)
    c.commit(blob_settings(16))
    c.applied()

    # Reference pixels missing inside a line, a whole line, and a frame's last rows
    c.frame(10, width=16, defects=rect(range(2, 4), 4, 7),
            ref_opts={2: dict(skip_col=5, skip_len=3), 5: dict(skip_col=1, skip_len=15),
                      6: dict(skip_col=15, skip_len=1)})
    c.start_frame()
    for r in range(10):
        c.line(r, 16, sof=(r == 0), ref=(r < 8))

    # Lines too long and too short
    c.frame(10, width=16, long_lines={2: 3, 7: 1}, short_lines={4: 9}, idle=30,
            defects=rect(range(1, 3), 10, 12))

    # A counter clear and a REF_MISSING event in the same cycle leave the counter
    # at 1. We do not know the cycle in which the clear reaches the core, so the
    # missing pixel moves one cycle at a time across it: the counter reads 0 while
    # the event comes first and 1 from the shared cycle on.
    c.start_frame()
    for offset in range(16):
        c.ctl_waits_for_cam()
        c.ctl_marker += 1
        c.ctl_ops.append(dict(op=CTL_MARK, marker=c.ctl_marker))
        c.cam_ops.append(("wait", c.ctl_marker))
        c.cam_events.append(pm.Unknown())
        c.idle(offset)
        c.delay(12)
        c.write(pm.REG_COUNTER_CLEAR, 1 << pm.COUNTER_NAMES.index("REF_MISSING"))
        c.line(offset, 16, sof=(offset == 0), skip_col=3, skip_len=1)
        c.ctl_waits_for_cam()
        c.read(pm.counter_address("REF_MISSING"), 0, then=1, restart=(offset == 0))
        c.write(pm.REG_COUNTER_CLEAR, 1 << pm.COUNTER_NAMES.index("REF_MISSING"))
    c.sweep_end()
    min_area_fifo_full(c)
    c.finish(width=16)
    c.counter_modes = {"RECORDS": READ_RECEIVED}
    c.expect_records_min = 2
    return c


def min_area_fifo_full(c):
    """A full record FIFO counts a lost blob only if its area is at least MIN_AREA."""
    width = 480
    idle = 700
    lost = (1 << pm.COUNTER_NAMES.index("FIFO_OVERFLOW")) | (1 << pm.COUNTER_NAMES.index("RECORDS"))

    # 80 records with the stream stopped fill the FIFO; which of them are
    # lost depends on timing, so the counts start again once it is full
    c.ctl_waits_for_cam()
    c.set_tready(TREADY_LOW)
    c.commit(blob_settings(width, min_area=4), hold_ref=False)
    c.frame(12, width=width, idle=idle, defects={3: [span(6 * k, 6 * k + 3) for k in range(80)]})
    c.optional_fseq.add(c.frame_seq)
    c.applied()
    c.ctl_waits_for_cam()
    c.delay(3000)
    c.write(pm.REG_COUNTER_CLEAR, lost)
    c.record_fifo_full(True)
    c.read(pm.counter_address("FIFO_OVERFLOW"), 0)
    c.read(pm.counter_address("RECORDS"), 0)
    c.cam_waits_for_ctl(hold_ref=False)

    # Ten blobs at MIN_AREA are lost and counted, ten below it and five weak
    # ones are not
    c.frame(12, width=width, idle=idle, defects={
        3: [span(12 * k, 12 * k + 3) for k in range(10)]
           + [span(12 * k + 6, 12 * k + 8) for k in range(10)]
           + [span(150 + 12 * k, 150 + 12 * k + 7, WEAK) for k in range(5)]})
    c.ctl_waits_for_cam()
    c.delay(3000)
    c.read(pm.counter_address("FIFO_OVERFLOW"), 10)
    c.read(pm.counter_address("RECORDS"), 0)
    c.set_tready(TREADY_HIGH)
    c.record_fifo_full(False)
    c.ctl_ops.append(dict(op=CTL_WAITIDLE, cycles=600))
    c.write(pm.REG_COUNTER_CLEAR, 1 << pm.COUNTER_NAMES.index("RECORDS"))
    c.cam_waits_for_ctl(hold_ref=False)
    c.commit(blob_settings(16))
    c.applied()


def frames(taps):
    c = Case("frames", taps=taps)
    width = 16
    c.commit(blob_settings(width, kernel=PEAKED, low=80, high=300))
    c.applied()
    # A clean frame after reset reports nothing
    c.frame(10)
    # A defect only in row 98 of a 100-row frame
    c.frame(100, defects=rect([98], 6, 8, BRIGHT))
    # Defects in the first and last rows, frames back to back
    last_idle = lambda r: 0 if r == 9 else 20
    c.frame(10, defects=merge_rows(rect([0], 1, 3, BRIGHT), rect([9], 10, 13, BRIGHT)),
            idle=last_idle)
    c.frame(10, defects=merge_rows(rect([0], 10, 13, BRIGHT), rect([9], 0, 2, BRIGHT)),
            idle=last_idle)
    c.frame(10, defects=rect([0, 1], 0, 2, BRIGHT))
    # Two-row frames through the frame index wrap
    for f in range(262):
        d = rect([1], 4, 6, BRIGHT) if f in (100, 256, 257) else {}
        c.frame(2, defects=d, idle=6)
    min_area_copies(c)
    c.finish()
    c.expect_records_min = 7
    return c


def min_area_copies(c):
    """The two MIN_AREA copies over two-row frames, the frame index wrap and one-row frames."""
    width = 32

    # Clean two-row frames up to frame index 252; the camera has no reset in
    # this run, so frame index 0 went with the case's first frame
    while (c.frame_seq - 1) & 0xFF != 252:
        c.frame(2, idle=6)

    # Every frame has 5-pixel blobs in its first and last rows, a 16-pixel blob
    # over both and a 3-pixel one in the last, so a frame at MIN_AREA 16
    # reports only the 16-pixel blob. Commits at 253 (16), 0 (3), 1 (16),
    # 3 (3) and 6 (16): the blobs of 255 close after the first row of frame 0,
    # and those of frame 2 after the first row of frame 3. The control thread
    # waits for the camera before each commit, so that no earlier frame start
    # takes it.
    def blobs(rows):
        last = rows - 1
        return merge_rows(rect([0], 0, 4), rect([last], 8, 12), rect([last - 1, last], 18, 25),
                          rect([last], 28, 30))

    plan = [(16, 2), (None, 2), (None, 2), (3, 6), (16, 6), (None, 2), (3, 2), (None, 2),
            (None, 2), (16, 2), (None, 2), (None, 2)]
    for min_area, rows in plan:
        if min_area is not None:
            c.ctl_waits_for_cam()
            c.commit(blob_settings(width, min_area=min_area))
        c.frame(rows, defects=blobs(rows))
        if min_area is not None:
            c.applied()

    # One-row frames are shorter than the rule allows: a blob of frame f is
    # judged with the MIN_AREA of frame f+1. Frame 13 takes 16 after three
    # frames at 3, so the 5-pixel blob of frame 12, still open when frame 14
    # starts, is not reported.
    c.ctl_waits_for_cam()
    c.commit(blob_settings(width, min_area=3))
    c.frame(6, defects=blobs(6))
    c.applied()
    for k in range(3):
        c.frame(1, defects=merge_rows(rect([0], 0, 4), rect([0], 10, 25)))
    c.ctl_waits_for_cam()
    c.commit(blob_settings(width, min_area=16))
    c.frame(1, defects=merge_rows(rect([0], 0, 4), rect([0], 10, 25)))
    c.applied()
    for k in range(6):
        c.frame(1)


def refalign(taps):
    c = Case("refalign", taps=taps)
    width = 32
    c.commit(blob_settings(width))
    c.applied()
    # The reference arrives in the same cycle as the camera pixel
    c.frame(8, defects=rect(range(2, 4), 5, 9),
            ref_opts={r: dict(sync=True) for r in range(8)})
    # Core reset mid-line, with the reference running ahead
    c.start_frame()
    for r in range(10):
        c.line(r, width, sof=(r == 0), defects=rect([1], 20, 23).get(r, ()))
        if r == 6:
            c.core_reset(delay=11)
    c.commit()
    c.applied()
    # A late pixel under a defect is scored as zero difference
    opts = {
        2: dict(hold=True, hold_col=10, hold_cam_col=10, hold_delay=3),
        5: dict(hold=True, hold_col=20, hold_cam_col=22, hold_delay=1),
        7: dict(skip_col=12, skip_len=4),
    }
    gaps = {2: ((11, 60), 0), 5: ((23, 60), 0)}
    d = merge_rows(rect([2], 10, 10, (2000, 2000, 2000)), rect([5], 19, 23), rect([7], 12, 15))
    c.frame(10, defects=d, ref_opts=opts, gaps=gaps)
    # The reference frame is two rows shorter than the camera frame
    c.start_frame()
    for r in range(10):
        c.line(r, width, sof=(r == 0), ref=(r < 8), defects=rect([8], 3, 6).get(r, ()))
    c.frame(8, defects=rect([1], 3, 6))

    # The reference frame is two rows longer. Its extra rows are behind the next
    # camera frame, so that frame's first row has no reference and the idle
    # time after it drops what is left.
    c.start_frame()
    for r in range(10):
        c.line(r, width, sof=(r == 0), defects=rect([3], 10, 13).get(r, ()))
    for r in (10, 11):
        c.ref_line(r, width)
    c.frame(8, defects=merge_rows(rect([0], 20, 25), rect([2], 3, 6)),
            idle=lambda r: 200 if r == 0 else 20)
    c.finish()
    c.expect_records_min = 4
    return c


# Stream alignment through rst_n alone. The camera equals the reference at
# every position and every frame has its own image, so once the thresholds
# are 1, any record comes from a camera pixel paired with another frame's
# reference.

def align_settings(width=16, low=0xFFFF, high=0xFFFF):
    return Settings(width=width, thresh_low=low, thresh_high=high, weights=(255, 0, 0),
                    kernel=IDENTITY)


def align_checked(c, tall):
    c.ctl_waits_for_cam()
    c.commit(align_settings(low=1, high=1))
    c.applied()
    for _ in range(3):
        c.frame(tall, width=16, noise=0)
    c.finish(rows=tall, width=16, noise=0)


def align_start(name, taps):
    """The case's settings and one frame, and then the camera waits until they are applied."""
    c = Case(name, taps=taps)
    c.commit(align_settings())
    c.applied()
    tall = 7 if taps == 9 else 6
    c.frame(tall, width=16, noise=0)
    c.cam_waits_for_ctl()
    return c, tall


def held_reset(c, sof_edge):
    """rst_n for 6 edges, with the reference holding the next frame start from edge 2 on."""
    c.ref_waits_for_cam(delay=2)
    c.camera_reset(length=6, sof_edge=sof_edge)
    c.idle(sof_edge)


def align_release(taps):
    c, tall = align_start("align_release", taps)
    # The camera's frame start comes at the first edge with rst_n high and is
    # lost to the pipeline. The trackers count it, so the next frame is
    # paired with its own reference.
    held_reset(c, sof_edge=6)
    c.frame(3, width=16, noise=0)
    c.frame(tall, width=16, noise=0)
    c.ctl_waits_for_cam()
    c.commit(align_settings(low=1, high=1))
    c.applied()
    for _ in range(3):
        c.frame(tall, width=16, noise=0)
    c.ctl_waits_for_cam()
    c.read(pm.counter_address("REF_MISSING"), 0)

    # Both resets together clear the alignment, and then the frame start at
    # the second edge with rst_n high
    c.start_frame()
    for r in range(tall):
        c.line(r, 16, sof=(r == 0), noise=0)
        if r == 2:
            c.ctl_waits_for_cam()
            full = c.arm_reset(core_len=6, axil_len=12)
            c.wait_resets()
            c.cam_events.append(pm.CoreReset(full=full))
            c.commit_state = None
            c.width = 4096
    c.commit(align_settings())
    c.applied()
    c.frame(tall, width=16, noise=0)
    c.cam_waits_for_ctl()
    held_reset(c, sof_edge=7)
    c.frame(3, width=16, noise=0)
    c.frame(tall, width=16, noise=0)
    align_checked(c, tall)
    return c


def align_inside(taps):
    c, tall = align_start("align_inside", taps)
    # The camera's frame start comes at the fourth edge of the reset
    held_reset(c, sof_edge=3)
    c.frame(3, width=16, noise=0)
    c.frame(tall, width=16, noise=0)
    align_checked(c, tall)
    return c


def align_ahead(taps):
    c, tall = align_start("align_ahead", taps)
    # The reference pushes the next frame start and the pixels after it into
    # the FIFO in the idle time after a two-line frame, where rst_n comes
    c.start_frame()
    c.line(0, 16, sof=True, noise=0)
    c.line(1, 16, noise=0, idle=28)
    c.camera_reset(length=6, sof_edge=31)
    c.idle(31)
    c.frame(tall, width=16, noise=0)
    align_checked(c, tall)
    return c


def align_third(taps):
    c, tall = align_start("align_third", taps)
    # A frame start at the third edge with rst_n high is taken, and the
    # reference held at the pins is taken with it
    held_reset(c, sof_edge=8)
    c.frame(tall, width=16, noise=0)
    align_checked(c, tall)
    return c


def rowwrap(taps):
    c = Case("rowwrap", taps=taps)
    width = 16
    c.commit(align_settings(low=150, high=3000))
    c.applied()
    # The reference runs ahead through a frame of 65,596 rows. One-pixel lines
    # take the rows near the top quickly, and full lines with 3 idle cycles
    # follow from row 65,520 on. Past row 65,535 every record carries row
    # 65,535, and a dot every six rows is reported.
    c.start_frame()
    c.line(0, 1, sof=True, noise=0, idle=1)
    first_full = 65520
    c.clean_lines(1, first_full - 1, 1, idle=1, ref=True)
    dots = {65539 + 6 * k: 5 * k % width for k in range(10)}
    for r in range(first_full, 65596):
        defects = [span(dots[r], dots[r], STRONG)] if r in dots else ()
        c.line(min(r, 65535), width, defects=defects, noise=0, idle=3)
    c.finish(rows=8, width=width, noise=0)
    c.expect_records_min = len(dots)
    return c


def refstall(taps):
    c = Case("refstall", taps=taps)
    rng = rng_for("refstall", 1)
    c.commit(align_settings(low=1, high=1))
    c.applied()
    # The reference stops for 3 to 7 frames of camera time and goes on in
    # order. It gains 4 pixels a line, so it stays behind for many frames.
    # The model does not see the stop, so REF_MISSING is only checked to have
    # counted.
    frame_cycles = 50
    for stall in (4, 3, 7, 5, 6, 4):
        for _ in range(40):
            c.frame(rng.choice([2, 3]), width=16, noise=0, idle=4)
        c.ref_idle(stall * frame_cycles)
    for _ in range(40):
        c.frame(rng.choice([2, 3]), width=16, noise=0, idle=4)
    c.finish(rows=3, width=16, noise=0, idle=4)
    c.counter_modes["REF_MISSING"] = READ_NONZERO
    return c


def shortline(taps):
    c = Case("shortline", taps=taps)
    width = 32
    c.commit(blob_settings(width))
    c.applied()
    # Fill the line buffer with strong differences, then reset mid-frame
    c.frame(10, defects={r: [span(0, width - 1)] for r in range(10)})
    c.start_frame()
    for r in range(9):
        c.line(r, width, sof=(r == 0), defects=[span(0, width - 1)])
        if r == 6:
            c.core_reset(delay=5)
    c.commit()
    c.applied()
    # A short first line after reset, then full clean lines
    c.frame(10, short_lines={0: 12})
    # Short lines inside a frame: the rows around them are cut off
    c.frame(14, defects=merge_rows(rect(range(3, 7), 4, 8), rect(range(10, 12), 20, 25)),
            short_lines={8: 10})
    # Too-long lines: the extra pixels are dropped, defects there included
    c.frame(10, long_lines={3: 6, 4: 2}, idle=30,
            defects=merge_rows(rect([3], 32, 37), rect([4], 28, 33)))
    # A short last line ends at the next frame start; a one-pixel line
    c.frame(10, short_lines={9: 5, 5: 1}, defects=rect([2], 2, 5))
    c.frame(8, defects=rect([1], 26, 29))
    lines_after_run(c)
    c.finish(idle=40)
    c.expect_records_min = 14
    return c


def lines_after_run(c):
    """One- and two-pixel lines right after a blob whose last run ends in the last column.

    Blob A's last run is reported when the short line's row starts. That row
    has one or two scored pixels, and the next scored row, row 10, follows at
    once, so A's label comes back from the labeller while row 10's first runs
    are built in the same run-list bank. Blob B stands in column 0 or 1 of
    rows 10 and 11, and in the last variant a run in row 10 takes a label
    that A's close has freed.
    """
    width = 18
    c.ctl_waits_for_cam()
    c.commit(blob_settings(width, low=150, high=3000, weights=(255, 0, 0)))
    c.applied()
    weak = (100, 100, 100)
    strong = (600, 600, 600)
    # Line 9 scores the row after A's last one
    short = 9
    last = short - c.half - 1
    for length, col, other in ((1, 0, None), (1, 1, None), (2, 0, None), (1, 0, (13, 14))):
        defects = merge_rows(
            {0: [span(12, 14, weak), span(16, 17, weak)]},
            {1: [span(11, 14, strong), span(16, 17, strong)]},
            rect(range(2, last + 1), 10, 17, strong),
            rect([10], col, col, strong), rect([11], col, col, weak),
            rect([10], *other, strong) if other else {},
        )
        c.frame(14, width=width, defects=defects, short_lines={short: length}, noise=0, idle=40)


def scoresum(taps):
    c = Case("scoresum", taps=taps)
    width = 4096
    # Weights of 255 and a camera pixel far from the reference give every
    # defect pixel the largest score, 65535, so 65,538 such pixels pass 2^32.
    c.commit(blob_settings(width, weights=(255, 255, 255)))
    c.applied()
    hot = (4095, 0, 4095)
    rows = range(1, 35)
    defects = merge_rows(
        # 68,000 pixels: the run updates carry the sum past the limit
        {r: [span(0, 1999, hot, absolute=True)] for r in rows},
        # Two arms of 34,000 pixels each, below the limit alone, and a row
        # that joins them: the fold of one arm into the other passes it
        {r: [span(2048, 3047, hot, absolute=True), span(3096, 4095, hot, absolute=True)]
         for r in rows},
        {35: [span(2048, 4095, hot, absolute=True)]},
    )
    c.frame(40, width=width, defects=defects)
    c.finish(width=width)
    c.expect_records_min = 2
    return c


def rowcount(taps):
    c = Case("rowcount", taps=taps)
    width = 16
    # Every pixel is weak and strong, and the reference stops after the frame
    # start, so every scored row is one run of zero score and the row numbers
    # alone decide which runs connect. The identity kernel keeps the filters
    # within a line.
    c.commit(blob_settings(width, low=0, high=0))
    c.applied()
    # One-pixel lines take the row count to the top quickly. Each is a short
    # line, so the line buffer holds nothing when the full lines begin.
    c.start_frame()
    c.line(0, 1, sof=True, noise=0, idle=1)
    last_short = 65526
    c.clean_lines(1, last_short, 1, idle=1)
    # Rows 65527 to 65535 form one blob. The lines after them all carry row
    # 65535, so none connects to the one before and each is a blob of its own.
    for r in range(last_short + 1, last_short + 20):
        c.line(min(r, 65535), width, ref=False, noise=0)
    # The frame that pushes the last rows out is scored with real thresholds
    c.commit(blob_settings(width))
    c.applied()
    c.finish(width=width)
    c.expect_records_min = 11
    return c


def area(taps):
    c = Case("area", taps=taps)
    width = 32
    c.commit(blob_settings(width))
    c.applied()
    # A rectangle and a U, each preloaded to 50 below the 24-bit limit once
    # rows 1 to 4 are in the table. The rectangle crosses the limit with its
    # own runs and the U in the fold that joins its arms. The blob that
    # starts after the preload is written from its runs alone.
    defects = merge_rows(
        rect(range(1, 13), 2, 9),
        rect(range(1, 13), 14, 17), rect(range(1, 13), 22, 25), rect([13], 14, 25),
        rect(range(6, 9), 28, 30),
    )
    c.start_frame()
    for r in range(16):
        c.line(r, width, sof=(r == 0), defects=defects.get(r, ()))
        # Row 4 is scored while line 4 + half arrives
        if r == 4 + c.half:
            c.idle(300)
            c.area_preload((1 << 24) - 1 - 50)

    # At MIN_AREA 255 the saturated rectangle is reported, and so is a blob
    # that ends just after the preload, whose low byte is below 255; the weak
    # blob and the blob that starts after the preload are not
    c.commit(blob_settings(width, min_area=255))
    c.applied()
    defects = merge_rows(
        rect(range(1, 13), 2, 9), rect(range(1, 6), 14, 17), rect(range(1, 8), 22, 25, WEAK),
        rect(range(6, 9), 28, 30),
    )
    c.start_frame()
    for r in range(16):
        c.line(r, width, sof=(r == 0), defects=defects.get(r, ()))
        if r == 4 + c.half:
            c.idle(300)
            c.area_preload((1 << 24) - 1 - 50)
    c.finish(width=width)
    c.expect_records_min = 3
    return c


def clears(taps):
    c = Case("clears", taps=taps)
    width = 4096
    # Full lines with no reference: REF_MISSING counts in every cycle of a
    # line. Within each line the first read moves one AXI4-Lite cycle at a
    # time across a clear of REF_MISSING.
    c.start_frame()
    c.line(0, width, sof=True)
    for r in range(1, 3):
        c.ctl_waits_for_cam()
        c.line(r, width, ref=False, noise=0, idle=200)
        c.delay(200)
        for read_delay in range(12):
            c.clear_against_reads("REF_MISSING", read_delay)
        c.sweep_end(clears=True)
    # A clear in idle time leaves the counts that the model knows
    c.ctl_waits_for_cam()
    c.write(pm.REG_COUNTER_CLEAR, 1 << pm.COUNTER_NAMES.index("REF_MISSING"))
    c.cam_waits_for_ctl()
    c.finish(width=width)
    return c


def sequence(taps):
    c = Case("sequence", taps=taps)
    width = 256
    idle = 300
    c.label_limit = 128
    c.commit(blob_settings(width))
    c.applied()
    # A clean frame takes the commit
    c.frame(8, width=width)
    overflow = pm.counter_address("FIFO_OVERFLOW")

    # 193 blobs close while the stream is stopped. The FIFO keeps 64 records
    # and the output stage one more, so 128 are dropped, and the next record
    # written carries the last kept SEQUENCE plus one: only LOSS shows the gap.
    record_stop(c, width, idle, {2: [span(0, 254, STRONG, step=2)], 6: [span(0, 128, STRONG, step=2)]})
    c.read(overflow, 128)
    c.set_tready(TREADY_HIGH)
    c.cam_waits_for_ctl(hold_ref=False)
    few_records(c, width, idle)
    sequence_settled(c, 1)

    # 70 blobs: 5 dropped, so the next record has LOSS and skips 5 numbers
    record_stop(c, width, idle, {3: [span(0, 138, STRONG, step=2)]})
    c.read(overflow, 133)
    c.set_tready(TREADY_HIGH)
    c.cam_waits_for_ctl(hold_ref=False)
    few_records(c, width, idle)
    sequence_settled(c, 2)

    # Again 5 dropped, and then a core reset alone while 65 records wait and
    # LOSS is pending: the first record after it carries 0 without LOSS
    record_stop(c, width, idle, {3: [span(0, 138, STRONG, step=2)]})
    c.read(overflow, 138)
    c.core_reset()
    c.set_tready(TREADY_HIGH)
    c.commit()
    c.applied()
    few_records(c, width, idle)
    sequence_settled(c, 0)
    c.finish()
    c.expect_records_min = 12
    return c


def record_stop(c, width, idle, defects):
    """Blobs that close while rec_tready is low, then a clean frame; their records are optional."""
    c.ctl_waits_for_cam()
    c.set_tready(TREADY_LOW)
    c.cam_waits_for_ctl(hold_ref=False)
    c.frame(12, width=width, idle=idle, defects=defects)
    c.optional_fseq.add(c.frame_seq)
    c.frame(6, width=width, idle=idle)
    c.ctl_waits_for_cam()


def few_records(c, width, idle):
    c.frame(10, width=width, idle=idle, defects={2: [span(20 * k, 20 * k + 2) for k in range(4)]})


def sequence_settled(c, loss_records):
    """The camera waits until the stream has drained, then the sequence check."""
    c.ctl_waits_for_cam()
    c.ctl_marker += 1
    c.cam_ops.append(("wait", c.ctl_marker))
    c.cam_events.append(pm.Unknown())
    c.ctl_ops.append(dict(op=CTL_WAITIDLE, cycles=600))
    c.read(pm.counter_address("RECORDS"), mode=READ_RECEIVED)
    c.sequence_check(loss_records)
    c.ctl_ops.append(dict(op=CTL_MARK, marker=c.ctl_marker))


def random_case(seed, taps):
    rng = rng_for("random", seed)
    c = Case(f"random_{seed}", seed=seed, taps=taps)
    c.tready = (TREADY_RANDOM, 160)
    kernels = []
    for f in range(5):
        if rng.random() < 0.5:
            k = tuple(tuple(rng.randint(-2048, 2047) for _ in range(5)) for _ in range(3))
        else:
            k = tuple(tuple([rng.randint(200, 600)] + [rng.randint(-150, 250) for _ in range(4)])
                      for _ in range(3))
        kernels.append(k)
    width = rng.randrange(16, 66, 2)
    area_rng = rng_for("random-min-area", seed) if seed == 2 else None
    for f in range(5):
        weights = tuple(rng.randint(0, 255) for _ in range(3))
        settings = Settings(width=width, thresh_low=0xFFFF, thresh_high=0xFFFF,
                            weights=weights, kernel=kernels[f])
        rows = rng.randint(8, 14)
        defects = {}
        for r in range(rows):
            spans = []
            for _ in range(rng.randint(0, 2)):
                c0 = rng.randrange(0, width)
                c1 = min(width - 1, c0 + rng.randint(0, 6))
                delta = tuple(rng.randint(-1500, 1500) for _ in range(3))
                spans.append(span(c0, c1, delta, step=rng.choice([1, 1, 1, 2, 3])))
            if spans:
                defects[r] = spans
        noise = rng.randint(2, 7)
        idle = lambda r, rng=rng, width=width: rng.choice([2 * width + 20, 2 * width + 40, 3 * width])
        gap_map = {r: ((rng.randrange(1, width), rng.randint(1, 9)), rng.choice([0, 0, 0, 2, 5]))
                   for r in range(rows) if rng.random() < 0.5}
        ref_opts = {r: dict(stall_pct=rng.choice([0, 20, 50])) for r in range(rows)}
        mode = (lambda r, rng=rng: 1 if rng.random() < 0.1 else 0)
        plan = dict(rows=rows, width=width, defects=defects, noise=noise, gaps=gap_map,
                    ref_opts=ref_opts, idle=[idle(r) for r in range(rows)],
                    mode=[mode(r) for r in range(rows)])
        # Thresholds from the model's own scores of this frame: a few percent weak
        low, high = pick_thresholds(c, settings, plan, rng)
        settings = dataclasses.replace(settings, thresh_low=low, thresh_high=high)
        if area_rng is not None:
            settings = dataclasses.replace(settings, min_area=area_rng.choice([0, 1, 2, 3, 4, 6, 9, 16]))
        c.commit(settings)
        c.applied()
        c.frame(rows, width=width, defects=defects, noise=noise, gaps=gap_map, ref_opts=ref_opts,
                idle=lambda r, p=plan: p["idle"][r], mode=lambda r, p=plan: p["mode"][r])
    c.finish(width=c.width, idle=3 * c.width)
    c.expect_records_min = 3
    return c


def pick_thresholds(case, settings, plan, rng):
    seed = case.ref_seed
    probe = Case("probe", taps=case.taps)
    probe.ref_seed = seed
    probe.cam_events.append(pm.Commit(case.fit(dataclasses.replace(settings, thresh_low=0, thresh_high=0))))
    probe.frame_seq = 0
    probe.frame(plan["rows"], width=plan["width"], defects=plan["defects"], noise=plan["noise"],
                mode=lambda r: plan["mode"][r])
    probe.frame(6, width=plan["width"])
    model = pm.Model(seed, taps=case.taps)
    model.run(probe.cam_events, [op[1] for op in probe.ref_ops if op[0] == "line"])
    scores = sorted(model.all_scores)
    if not scores:
        return 0xFFFF, 0xFFFF
    low = scores[int(len(scores) * rng.uniform(0.80, 0.93))]
    high = scores[int(len(scores) * rng.uniform(0.95, 0.995))]
    low = max(low, 1)
    return min(low, 0xFFFF), min(max(high, low), 0xFFFF)


RUNS = {
    "workload": workload,
    "gaps": gaps,
    "blobs": blobs,
    "close128": close128,
    "commit": commit,
    "resets": resets,
    "overflow": overflow,
    "frames": frames,
    "refalign": refalign,
    "align_release": align_release,
    "align_inside": align_inside,
    "align_ahead": align_ahead,
    "align_third": align_third,
    "rowwrap": rowwrap,
    "refstall": refstall,
    "shortline": shortline,
    "scoresum": scoresum,
    "rowcount": rowcount,
    "area": area,
    "clears": clears,
    "sequence": sequence,
    "random_1": lambda taps: random_case(1, taps),
    "random_2": lambda taps: random_case(2, taps),
}


def case_text(words, taps):
    # The first line names the command that writes this folder
    command = COMMAND if taps == 9 else f"{COMMAND} --taps {taps}"
    return f"// generated by {command}\n" + "".join(f"{w:032x}\n" for w in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--taps", type=int, choices=sorted(CASE_DIRS), action="append",
                        help="kernel length (default: 9 and 7, each to its own folder)")
    parser.add_argument("--out", help="output folder, for a single kernel length")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder instead of writing")
    args = parser.parse_args()
    lengths = args.taps or [9, 7]
    if args.out and len(lengths) > 1:
        parser.error("--out needs a single --taps")
    names = args.runs or list(RUNS)
    stale = []
    for taps in lengths:
        out = args.out or CASE_DIRS[taps]
        for name in names:
            case = RUNS[name](taps)
            text = case_text(case.build(), taps)
            s = case.summary
            print(f"{taps} taps {name:10s} lines {s['lines']:4d}  cycles ~{s['cycles']:7d}  "
                  f"records {s['records']:4d} ({s['mandatory']} mandatory)  counters "
                  + " ".join(f"{k}={v}" for k, v in s["counters"].items()))
            path = os.path.join(out, f"{name}.hex")
            if args.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(os.path.relpath(path))
            else:
                os.makedirs(out, exist_ok=True)
                with open(path, "w") as f:
                    f.write(text)
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
