"""Case builder: camera, reference and control programs with their expected results.

A case is built as three programs that the testbench runs side by side (camera,
reference, control) plus the model's timeline. Every place where the camera
must not run ahead of the control thread is a marker pair, so the model can
place commits and resets exactly in the camera stream.
"""

import dataclasses
import random

import pqi_model as pm
from pqi_model import (CamLine, RefLine, Settings, Commit, CoreReset, CounterClear, Idle, Unknown,
                       AreaPreload, RecordFifoFull)

OKAY = 0
SLVERR = 2

# Camera program
CAM_END, CAM_LINE, CAM_IDLE, CAM_MARK, CAM_WAIT, CAM_PRELOAD = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
CAM_RESET = 0x06
# Reference program
REF_END, REF_LINE, REF_IDLE, REF_WAIT = 0x00, 0x11, 0x12, 0x14
# Control program
CTL_END = 0x00
CTL_WRITE, CTL_READ, CTL_POLL, CTL_WAITCAM, CTL_MARK, CTL_DELAY = 0x21, 0x22, 0x23, 0x24, 0x25, 0x26
CTL_RESET, CTL_TREADY, CTL_WAITREC, CTL_WAITRST, CTL_PROBE, CTL_WAITIDLE = 0x27, 0x28, 0x29, 0x2A, 0x2B, 0x2C
CTL_SIMUL, CTL_FIGURE, CTL_TESTMODE, CTL_COMMAND, CTL_SWEEPEND = 0x2D, 0x2E, 0x2F, 0x30, 0x31
CTL_CLEARREAD, CTL_SEQUENCE = 0x32, 0x33

# Test-mode steps
TEST_ENTER, TEST_CORE_PULSE, TEST_AXIL_PULSE, TEST_LEAVE = 0, 1, 2, 3

READ_EXACT, READ_NONZERO, READ_RECEIVED, READ_ANY = 0, 1, 2, 3

TREADY_HIGH, TREADY_PATTERN, TREADY_RANDOM, TREADY_LOW = 0, 1, 2, 3

TAG_OPTIONAL = 0xFF


def pack(*fields):
    word = 0
    for value, lsb, width in fields:
        mask = (1 << width) - 1
        if value < 0 or value > mask:
            raise ValueError(f"field value {value} does not fit {width} bits")
        word |= (value & mask) << lsb
    return word


def signed13(v):
    if not -4096 <= v <= 4095:
        raise ValueError(v)
    return v & 0x1FFF


def span(col0, col1=None, delta=(600, 600, 600), step=1, absolute=False):
    return (col0, col0 if col1 is None else col1, step, absolute, tuple(delta))


WEAK = (260, 260, 260)
STRONG = (600, 600, 600)

# Nine-tap kernels; a seven-tap case takes c0 to c3 of each channel
IDENTITY = pm.identity_kernel(9)
SMOOTH = ((300, 220, 90, 20, -10), (260, 200, 110, 40, 10), (240, 190, 120, 50, 20))


class Case:
    def __init__(self, name, seed=1, taps=9):
        self.name = name
        self.taps = taps
        self.half = taps // 2
        self.ref_seed = pm.mix32(sum(ord(c) * 131 ** i for i, c in enumerate(name)) ^ seed)
        self.cam_ops = []
        self.cam_events = []
        self.ref_ops = []
        self.ctl_ops = []
        self.defects = []
        self.staging = pm.staging_reset_values(taps)
        self.commit_state = None
        self.line_id = 0
        self.frame_seq = 0
        self.cam_marker = 0
        self.ctl_marker = 0
        self.amb_count = 0
        self.cycles = 0
        self.figure = False
        self.tready = (TREADY_HIGH, 0)
        self.optional_fseq = set()
        self.label_limit = 120
        self.frame_label_limits = {}
        self.check_budget = True
        self.counter_modes = {}
        self.expect_records_min = 0
        self.width = 4096
        self.row = 0
        self.notes = []

    # Camera and reference lines

    def line(self, row, length, *, sof=False, sol=True, col0=0, defects=(), mode=0, noise=2,
             gap=(0, 0), comb=0, idle=20, amb=0, ref=True, ref_length=None, **ref_opts):
        defect_first = len(self.defects)
        self.defects.extend(defects)
        cl = CamLine(line_id=self.line_id, frame_seq=self.frame_seq, row=row, col0=col0,
                     length=length, sof=sof, sol=sol, mode=mode, noise_bits=noise,
                     defects=list(defects), gap_pos=gap[0], gap_len=gap[1], comb=comb,
                     idle_after=idle, amb=amb)
        self.cam_ops.append(("line", cl, defect_first))
        self.cam_events.append(cl)
        self.cycles += cl.cycles()
        if ref:
            rl = RefLine(frame_seq=self.frame_seq, row=row, col0=col0,
                         length=length if ref_length is None else ref_length,
                         sof=sof, sol=sol, cam_line=self.line_id, **ref_opts)
            self.ref_ops.append(("line", rl))
        self.line_id += 1
        return cl

    def clean_lines(self, row, count, length, idle=20, ref=False):
        """Lines of one length with no defect or noise, one program step.

        With `ref`, the reference lines go alike as one step of the reference program.
        """
        for i in range(0, count, 0x10000):
            n = min(count - i, 0x10000)
            first = None
            ref_lines = []
            for k in range(n):
                cl = CamLine(line_id=self.line_id, frame_seq=self.frame_seq, row=row + i + k, col0=0,
                             length=length, idle_after=idle)
                self.cam_events.append(cl)
                self.cycles += cl.cycles()
                if ref:
                    ref_lines.append(RefLine(frame_seq=self.frame_seq, row=cl.row, col0=0,
                                             length=length, cam_line=self.line_id))
                self.line_id += 1
                first = first or cl
            self.cam_ops.append(("line", first, len(self.defects), n - 1))
            if ref:
                self.ref_ops.append(("lines", ref_lines))

    def area_preload(self, area):
        self.cam_ops.append(("preload", area))
        self.cam_events.append(AreaPreload(area))

    def record_fifo_full(self, full):
        self.cam_events.append(RecordFifoFull(full))

    def ref_line(self, row, length, col0=0, **ref_opts):
        """A reference line with no camera line beside it."""
        rl = RefLine(frame_seq=self.frame_seq, row=row, col0=col0, length=length,
                     cam_line=self.line_id - 1, **ref_opts)
        self.ref_ops.append(("line", rl))

    def start_frame(self):
        self.frame_seq = (self.frame_seq + 1) & 0xFF
        if self.commit_state == "pending":
            self.commit_state = "taken"

    def frame(self, rows, width=None, defects=None, idle=20, noise=2, gaps=None, ref_opts=None,
              amb=0, first_idle=0, mode=0, long_lines=None, short_lines=None):
        """A whole frame; defects, gaps and options map a row to its value."""
        width = self.width if width is None else width
        defects = defects or {}
        self.start_frame()
        for r in range(rows):
            length = width
            ref_length = None
            if long_lines and r in long_lines:
                length = width + long_lines[r]
                ref_length = width
            if short_lines and r in short_lines:
                length = short_lines[r]
            opts = dict((ref_opts or {}).get(r, {}))
            gap = (0, 0)
            comb = 0
            row_idle = idle(r) if callable(idle) else idle
            if gaps and r in gaps:
                gap, comb = gaps[r][0], gaps[r][1]
            self.line(r, length, sof=(r == 0), defects=defects.get(r, ()), idle=row_idle,
                      noise=noise, gap=gap, comb=comb, amb=amb if r == 0 else 0,
                      ref_length=ref_length, mode=mode(r) if callable(mode) else mode, **opts)

    def idle(self, cycles):
        while cycles > 0:
            n = min(cycles, 0xFFFFFFFF)
            self.cam_ops.append(("idle", n))
            self.cam_events.append(Idle(n))
            self.cycles += n
            cycles -= n

    def ref_idle(self, cycles):
        self.ref_ops.append(("idle", cycles))

    # Synchronisation between the threads

    def cam_waits_for_ctl(self, lead=32, hold_ref=True):
        """The camera waits here for the control thread, and the reference for the camera.

        Holding the reference keeps the next frame start out of the reference FIFO
        while a reset may still come; `lead` idle cycles let it run ahead again.
        """
        self.ctl_marker += 1
        self.ctl_ops.append(dict(op=CTL_MARK, marker=self.ctl_marker))
        self.cam_ops.append(("wait", self.ctl_marker))
        self.cam_events.append(Unknown())
        if hold_ref:
            self.cam_marker += 1
            self.cam_ops.append(("mark", self.cam_marker))
            self.ref_ops.append(("wait", self.cam_marker))
        self.idle(lead)

    def ctl_waits_for_cam(self):
        self.cam_marker += 1
        self.cam_ops.append(("mark", self.cam_marker))
        self.ctl_ops.append(dict(op=CTL_WAITCAM, marker=self.cam_marker))

    def ref_waits_for_cam(self, delay=0):
        """The reference goes on `delay` cycles after the camera reaches this point."""
        self.cam_marker += 1
        self.cam_ops.append(("mark", self.cam_marker))
        self.ref_ops.append(("wait", self.cam_marker))
        if delay:
            self.ref_idle(delay)

    # Register access

    def write(self, addr, data, strb=0xF, resp=OKAY, check=True, aw_delay=0, w_delay=0,
              b_delay=0, amb=0):
        self.ctl_ops.append(dict(op=CTL_WRITE, addr=addr, data=data & pm.MASK32, strb=strb,
                                 resp=resp, check=check, aw_delay=aw_delay, w_delay=w_delay,
                                 b_delay=b_delay, amb=amb))
        if resp == OKAY and check and addr in self.staging:
            old = self.staging[addr]
            mask = 0
            for i in range(4):
                if strb >> i & 1:
                    mask |= 0xFF << (8 * i)
            self.staging[addr] = (old & ~mask | data & mask) & self.register_mask(addr)
        if addr == pm.REG_COUNTER_CLEAR and strb & 1 and resp == OKAY:
            self.cam_events.append(CounterClear(data & 0x7F))

    @staticmethod
    def register_mask(addr):
        if addr == pm.REG_ACTIVE_WIDTH:
            return 0x1FFF
        if addr in (pm.REG_THRESH_LOW, pm.REG_THRESH_HIGH):
            return 0xFFFF
        if addr == pm.REG_WEIGHTS:
            return 0xFFFFFF
        if addr == pm.REG_MIN_AREA:
            return 0xFF
        return 0xFFF

    def read(self, addr, expect=0, mask=pm.MASK32, resp=OKAY, mode=READ_EXACT, check=True,
             r_delay=0, ar_delay=0, then=None, restart=False):
        """With `then`, a sweep read: `expect` up to some offset and `then` after it."""
        self.ctl_ops.append(dict(op=CTL_READ, addr=addr, expect=expect & pm.MASK32,
                                 mask=mask, resp=resp, mode=mode, check=check, r_delay=r_delay,
                                 ar_delay=ar_delay, step=then is not None,
                                 then=0 if then is None else then, restart=restart))

    def sweep_end(self, commands=False, clears=False):
        self.ctl_ops.append(dict(op=CTL_SWEEPEND, commands=commands, clears=clears))

    def clear_against_reads(self, counter, read_delay):
        """A counter clear with two reads of that counter, the first `read_delay` steps later."""
        self.ctl_ops.append(dict(op=CTL_CLEARREAD, mask=1 << pm.COUNTER_NAMES.index(counter),
                                 addr=pm.counter_address(counter), read_delay=read_delay))

    def sequence_check(self, loss_records):
        """The next SEQUENCE against RECORDS + FIFO_OVERFLOW, and the records with LOSS since the core reset."""
        self.ctl_ops.append(dict(op=CTL_SEQUENCE, loss=loss_records))

    def poll(self, addr, value, mask, tries=20000):
        self.ctl_ops.append(dict(op=CTL_POLL, addr=addr, value=value, mask=mask, tries=tries))

    def delay(self, cycles):
        self.ctl_ops.append(dict(op=CTL_DELAY, cycles=cycles))

    def set_tready(self, mode, param=0):
        self.ctl_ops.append(dict(op=CTL_TREADY, mode=mode, param=param))

    def fit(self, settings):
        """The settings with the kernel cut to this case's length."""
        return dataclasses.replace(settings, kernel=pm.fit_kernel(settings.kernel, self.taps))

    def staged(self):
        """The settings that the staging registers hold now."""
        return Settings.from_registers(self.staging, self.taps)

    def program(self, settings):
        if self.commit_state is not None:
            raise RuntimeError("staging registers written while a commit is in flight")
        for addr, value in self.fit(settings).registers():
            if self.staging[addr] != value:
                self.write(addr, value)

    def commit(self, settings=None, amb=0, wait=True, lead=32, hold_ref=True):
        """Writes the staging registers and CTRL.COMMIT; the next frame start takes them."""
        if settings is not None:
            self.program(settings)
        self.write(pm.REG_CTRL, 1, amb=amb)
        committed = self.staged()
        self.commit_state = "pending"
        if wait:
            self.cam_waits_for_ctl(lead=lead, hold_ref=hold_ref)
        self.cam_events.append(Commit(committed, amb=amb))
        self.width = committed.width
        return committed

    def applied(self):
        """Waits for the commit to complete and clears APPLIED."""
        self.poll(pm.REG_STATUS, 2, 3)
        self.write(pm.REG_STATUS, 2)
        self.read(pm.REG_STATUS, 0, 3)
        self.commit_state = None

    # Resets

    def core_reset(self, length=6, delay=0):
        """Asserts rst_n `delay` cycles into the next camera operation."""
        self.ctl_waits_for_cam()
        if delay:
            self.delay(delay)
        self.ctl_ops.append(dict(op=CTL_RESET, core_len=length, axil_len=0, core_delay=0,
                                 axil_delay=0))
        self.ctl_ops.append(dict(op=CTL_WAITRST))
        self.cam_events.append(CoreReset())
        self.commit_state = None
        self.width = 4096

    def camera_reset(self, length=6, sof_edge=0):
        """rst_n alone, asserted by the camera program at this point of its stream.

        The camera's next frame start must reach the pins at rising edge
        `sof_edge`, counted from 0 at the first edge with rst_n low, which the
        testbench checks. The pipeline takes frame starts from edge
        `length` + 2 on, the third edge with rst_n high.
        """
        self.cam_ops.append(("reset", length, sof_edge))
        self.cam_events.append(CoreReset(sof_lost=sof_edge < length + 2))
        self.commit_state = None
        self.width = 4096

    def axil_reset(self, length=12):
        self.ctl_ops.append(dict(op=CTL_RESET, core_len=0, axil_len=length, core_delay=0,
                                 axil_delay=0))
        self.ctl_ops.append(dict(op=CTL_WAITRST))
        self.staging = pm.staging_reset_values(self.taps)

    def arm_reset(self, core_len=0, axil_len=0, core_delay=0, axil_delay=0):
        """Both resets, each after its delay in clk cycles; returns whether they meet."""
        self.ctl_ops.append(dict(op=CTL_RESET, core_len=core_len, axil_len=axil_len,
                                 core_delay=core_delay, axil_delay=axil_delay))
        if axil_len:
            self.staging = pm.staging_reset_values(self.taps)
        return self.resets_meet(core_len, axil_len, core_delay, axil_delay)

    @staticmethod
    def resets_meet(core_len, axil_len, core_delay, axil_delay):
        """Whether the synchronized resets are low together at a clk edge.

        Edges count from the first edge after the request. The core reset is
        low at edges core_delay + 2 to core_delay + core_len + 1. The AXI4-Lite
        reset waits for an axil_clk edge, so it is low from axil_delay + 3 or
        + 4 to axil_delay + axil_len + 2 or + 3, by the phase of axil_clk. A
        case must not depend on that phase.
        """
        if not core_len or not axil_len:
            return False
        core = (core_delay + 2, core_delay + core_len + 1)
        surely = (axil_delay + 4, axil_delay + axil_len + 2)
        maybe = (axil_delay + 3, axil_delay + axil_len + 3)
        meet = lambda a, b: max(a[0], b[0]) <= min(a[1], b[1])
        if meet(core, surely) != meet(core, maybe):
            raise ValueError(f"resets of {core_len} and {axil_len} cycles after {core_delay} and "
                             f"{axil_delay} meet only at one phase of axil_clk")
        return meet(core, surely)

    def wait_resets(self):
        self.ctl_ops.append(dict(op=CTL_WAITRST))

    def read_all_registers(self, core_fresh=True):
        """Reads every register: ID, commands, status, staging, absent coefficients and counters."""
        self.read(pm.REG_ID, self.id_value())
        self.read(pm.REG_CTRL, 0)
        self.read(pm.REG_STATUS, 0)
        for addr, value in sorted(self.staging.items()):
            self.read(addr, value)
        for addr in pm.absent_coefficients(self.taps):
            self.read(addr, 0)
        for name in pm.COUNTER_NAMES:
            if core_fresh:
                self.read(pm.counter_address(name), 0)
        self.read(pm.REG_COUNTER_CLEAR, 0)

    # End of case

    def finish(self, rows=8, width=None, idle_wait=600, idle=20, noise=2):
        """A clean frame pushes the last rows and blobs out; then the counters are read."""
        self.frame(rows, width=width, idle=idle, noise=noise)
        self.idle(200)
        self.ctl_waits_for_cam()
        self.ctl_ops.append(dict(op=CTL_WAITIDLE, cycles=idle_wait))
        self.final_reads_at = len(self.ctl_ops)
        self.cycles += idle_wait + 2000

    def id_value(self):
        return pm.id_value(self.taps)

    # Model and encoding

    def run_model(self):
        results = {}
        choices = ["new", "old"] if self.amb_count else ["new"]
        for choice in choices:
            model = pm.Model(self.ref_seed, amb_choice=choice, taps=self.taps)
            model.run(self.cam_events, self.reference_lines())
            results[choice] = model.results()
        return results

    def reference_lines(self):
        lines = []
        for op in self.ref_ops:
            if op[0] == "line":
                lines.append(op[1])
            elif op[0] == "lines":
                lines.extend(op[1])
        return lines

    def expected(self):
        results = self.run_model()
        res = results["new"]
        if res["open_blobs"]:
            raise pm.ModelError(f"{self.name}: {res['open_blobs']} blobs are still open at the end")
        if self.check_budget:
            for note in res["rows"]:
                fseq = res["frames"][note["frame_key"]]["frame_seq"]
                if note["labels"] > self.frame_label_limits.get(fseq, self.label_limit):
                    raise pm.ModelError(f"{self.name}: row {note['row']} of line {note['line']} "
                                        f"may need {note['labels']} labels")
                if note["slots"] > note["cycles"]:
                    raise pm.ModelError(f"{self.name}: row {note['row']} of line {note['line']} "
                                        f"needs {note['slots']} table slots in {note['cycles']} cycles")
        frame_seq_of_key = {}
        amb_keys = {}
        for choice, r in results.items():
            for j, key in r["amb_frames"].items():
                amb_keys.setdefault(j, {})[choice] = key
        records = []
        for choice, r in results.items():
            amb_of_key = {keys[choice]: j for j, keys in amb_keys.items()}
            for rec in r["records"]:
                j = amb_of_key.get(rec["frame_key"])
                if j is not None:
                    tag = 2 * j - 1 if choice == "old" else 2 * j
                elif choice != "new":
                    continue
                elif rec["uncertain"] or \
                        r["frames"][rec["frame_key"]]["frame_seq"] in self.optional_fseq:
                    tag = TAG_OPTIONAL
                else:
                    tag = 0
                records.append((rec["word"], tag))
        # The same record may close in both alternatives of a frame only if it is mandatory
        if self.amb_count:
            base = sorted(w for w, t in records if t == 0)
            other = sorted(rec["word"] for rec in results["old"]["records"]
                           if rec["frame_key"] not in {k["old"] for k in amb_keys.values()}
                           and not rec["uncertain"])
            if base != other:
                raise pm.ModelError(f"{self.name}: frames outside the ambiguous ones differ")
        return records, res

    def build(self):
        records, res = self.expected()
        counters = res["counters"]
        n_mand = sum(1 for _, t in records if t == 0)
        if n_mand < self.expect_records_min:
            raise pm.ModelError(f"{self.name}: only {n_mand} records, expected at least "
                                f"{self.expect_records_min}")
        reads = []
        for name in pm.COUNTER_NAMES:
            mode = self.counter_modes.get(name)
            if mode is None:
                mode = READ_RECEIVED if name == "RECORDS" and self.amb_count else READ_EXACT
            reads.append(dict(op=CTL_READ, addr=pm.counter_address(name),
                              expect=counters[name] if mode == READ_EXACT else 0,
                              mask=pm.MASK32, resp=OKAY, mode=mode, check=True, r_delay=0,
                              ar_delay=0))
        ctl = self.ctl_ops[:self.final_reads_at] + reads
        if self.figure:
            ctl.append(dict(op=CTL_FIGURE))
        ctl += self.ctl_ops[self.final_reads_at:]
        self.summary = dict(records=len(records), mandatory=n_mand, counters=counters,
                            lines=self.line_id, cycles=self.cycles)
        return self.encode(ctl, records)

    def encode(self, ctl, records):
        cam = []
        for op in self.cam_ops:
            kind = op[0]
            if kind == "line":
                cl, first = op[1], op[2]
                repeat = op[3] if len(op) > 3 else 0
                if cl.idle_after > 0x3FFF:
                    raise ValueError("idle after a line is limited to 16383 cycles")
                cam.append(pack((CAM_LINE, 120, 8), (cl.frame_seq, 112, 8), (cl.row, 96, 16),
                                (cl.col0, 83, 13), (cl.length, 70, 13), (int(cl.sof), 69, 1),
                                (int(cl.sol), 68, 1), (cl.noise_bits, 64, 4), (cl.mode, 62, 2),
                                (cl.idle_after, 48, 14), (cl.amb, 40, 8), (cl.line_id & 0xFFFF, 24, 16),
                                (repeat, 8, 16)))
                cam.append(pack((first, 112, 16), (len(cl.defects), 104, 8),
                                (cl.gap_pos, 91, 13), (cl.gap_len, 80, 11), (cl.comb, 75, 5)))
            elif kind == "idle":
                cam.append(pack((CAM_IDLE, 120, 8), (op[1], 0, 32)))
            elif kind == "mark":
                cam.append(pack((CAM_MARK, 120, 8), (op[1], 0, 16)))
            elif kind == "wait":
                cam.append(pack((CAM_WAIT, 120, 8), (op[1], 0, 16)))
            elif kind == "preload":
                cam.append(pack((CAM_PRELOAD, 120, 8), (op[1], 0, 24)))
            elif kind == "reset":
                cam.append(pack((CAM_RESET, 120, 8), (op[1], 0, 16), (op[2], 16, 16)))
        cam.append(0)
        ref = []
        for op in self.ref_ops:
            kind = op[0]
            if kind in ("line", "lines"):
                rl = op[1] if kind == "line" else op[1][0]
                repeat = 0 if kind == "line" else len(op[1]) - 1
                ref.append(pack((REF_LINE, 120, 8), (rl.frame_seq, 112, 8), (rl.row, 96, 16),
                                (rl.col0, 83, 13), (rl.length, 70, 13), (int(rl.sof), 69, 1),
                                (int(rl.sol), 68, 1), (rl.idle_after, 48, 14),
                                (rl.cam_line & 0xFFFF, 32, 16), (repeat, 8, 16)))
                ref.append(pack((rl.skip_col, 115, 13), (rl.skip_len, 102, 13),
                                (rl.hold_col, 89, 13), (int(rl.hold), 88, 1),
                                (rl.hold_cam_col, 75, 13), (rl.hold_delay, 67, 8),
                                (rl.stall_pct, 60, 7), (int(rl.sync), 59, 1)))
            elif kind == "idle":
                ref.append(pack((REF_IDLE, 120, 8), (op[1], 0, 32)))
            elif kind == "wait":
                ref.append(pack((REF_WAIT, 120, 8), (op[1], 0, 16)))
        ref.append(0)
        ctl_words = [self.encode_ctl(op) for op in ctl] + [0]
        defect_words = []
        for col0, col1, step, absolute, delta in self.defects:
            defect_words.append(pack((col0, 115, 13), (col1, 102, 13), (step, 97, 5),
                                     (int(absolute), 96, 1), (signed13(delta[0]), 26, 13),
                                     (signed13(delta[1]), 13, 13), (signed13(delta[2]), 0, 13)))
        exp_words = []
        for word, tag in sorted(records, key=lambda r: (r[1], r[0])):
            if word >> 120:
                raise ValueError("record beat 1 bits 63:56 must be zero")
            exp_words.append(word | tag << 120)
        header_len = 4
        sections = [cam, ref, ctl_words, defect_words, exp_words]
        starts = []
        at = header_len
        for s in sections:
            starts.append(at)
            at += len(s)
        max_cycles = self.cycles * 3 + 50000
        tready_mode, tready_param = self.tready
        header = [
            pack((0x50514943, 0, 32), (max_cycles, 32, 32), (self.ref_seed, 64, 32),
                 (int(self.figure), 96, 1)),
            pack((starts[0], 0, 32), (len(cam), 32, 32), (starts[1], 64, 32), (len(ref), 96, 32)),
            pack((starts[2], 0, 32), (len(ctl_words), 32, 32), (starts[3], 64, 32),
                 (len(defect_words), 96, 32)),
            pack((starts[4], 0, 32), (len(exp_words), 32, 32), (self.amb_count, 64, 32),
                 (tready_mode, 96, 8), (tready_param, 104, 8)),
        ]
        words = header + cam + ref + ctl_words + defect_words + exp_words
        return words

    @staticmethod
    def encode_ctl(op):
        code = op["op"]
        if code == CTL_WRITE:
            return pack((code, 120, 8), (op["addr"], 108, 12), (op["data"], 76, 32),
                        (op["strb"], 72, 4), (op["resp"], 70, 2), (op["aw_delay"], 66, 4),
                        (op["w_delay"], 62, 4), (op["b_delay"], 58, 4), (int(op["check"]), 57, 1),
                        (op["amb"], 50, 7))
        if code == CTL_READ:
            return pack((code, 120, 8), (op["addr"], 108, 12), (op["expect"], 76, 32),
                        (op["mask"], 44, 32), (op["resp"], 42, 2), (op["r_delay"], 38, 4),
                        (op["mode"], 36, 2), (int(op["check"]), 35, 1), (op["ar_delay"], 31, 4),
                        (int(op.get("step", False)), 30, 1), (op.get("then", 0), 14, 16),
                        (int(op.get("restart", False)), 13, 1))
        if code == CTL_TESTMODE:
            return pack((code, 120, 8), (op["step"], 0, 2))
        if code == CTL_COMMAND:
            return pack((code, 120, 8), (op["addr"], 108, 12), (op["data"], 76, 32),
                        (op["core_delay"], 60, 16), (op["core_len"], 44, 16),
                        (op["write_delay"], 28, 16), (int(op["commit"]), 26, 1))
        if code == CTL_SWEEPEND:
            return pack((code, 120, 8), (int(op["commands"]), 0, 1), (int(op.get("clears", False)), 1, 1))
        if code == CTL_CLEARREAD:
            return pack((code, 120, 8), (op["mask"], 0, 7), (op["addr"], 8, 12),
                        (op["read_delay"], 20, 8))
        if code == CTL_SEQUENCE:
            return pack((code, 120, 8), (op["loss"], 0, 16))
        if code == CTL_POLL:
            return pack((code, 120, 8), (op["addr"], 108, 12), (op["value"], 76, 32),
                        (op["mask"], 44, 32), (op["tries"], 28, 16))
        if code in (CTL_WAITCAM, CTL_MARK):
            return pack((code, 120, 8), (op["marker"], 0, 16))
        if code == CTL_DELAY:
            return pack((code, 120, 8), (op["cycles"], 0, 32))
        if code == CTL_RESET:
            return pack((code, 120, 8), (op["core_len"], 0, 16), (op["axil_len"], 16, 16),
                        (op["core_delay"], 32, 16), (op["axil_delay"], 48, 16))
        if code == CTL_TREADY:
            return pack((code, 120, 8), (op["mode"], 0, 8), (op["param"], 8, 8))
        if code == CTL_WAITREC:
            return pack((code, 120, 8), (op["count"], 0, 32))
        if code == CTL_WAITRST:
            return pack((code, 120, 8))
        if code == CTL_PROBE:
            return pack((code, 120, 8), (op["pattern"], 0, 16), (op["length"], 16, 8),
                        (op["offset"], 24, 16), (op["core_len"], 40, 16))
        if code == CTL_WAITIDLE:
            return pack((code, 120, 8), (op["cycles"], 0, 32))
        if code == CTL_SIMUL:
            return pack((code, 120, 8), (op["addr"], 108, 12), (op["new"], 76, 32),
                        (op["old"], 44, 32))
        if code == CTL_FIGURE:
            return pack((code, 120, 8))
        raise ValueError(op)


def rng_for(name, seed):
    return random.Random(f"{name}-{seed}")
