"""Bit-exact reference model of the print-defect scoring unit.

The model follows one testbench case line by line, from position tracking and
reference pairing to blob records and counters. It is not cycle accurate, so
it also reports where a result would hang on timing, and the case generator
keeps clear of those places. It takes the kernel length of the level, nine
taps (pqi) or seven (pqi7).
"""

from dataclasses import dataclass, field

import numpy as np

MASK32 = 0xFFFFFFFF

OPPONENT = np.array(
    [[71, 184, -27],
     [-115, 74, -20],
     [22, -151, 128]], dtype=np.int64)

NO_DIFFERENCE = np.zeros(3, dtype=np.int64)
NO_DIFFERENCE.setflags(write=False)

ROW_MAX = 65535
# The input stage's position trackers wrap their frames and rows and compare
# them as signed differences
TRACK_FRAMES = 256
TRACK_ROWS = 65536
LABELS = 128
RUNS_PER_ROW = 256
SCORE_MAX = 65535
AREA_MAX = (1 << 24) - 1
SUM_MAX = (1 << 32) - 1

# Register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ACTIVE_WIDTH = 0x00C
REG_THRESH_LOW = 0x010
REG_THRESH_HIGH = 0x014
REG_WEIGHTS = 0x018
REG_MIN_AREA = 0x01C
REG_KERNEL = 0x040
REG_COUNTERS = 0x100
REG_COUNTER_CLEAR = 0x180

# Each channel has five coefficient addresses at every kernel length
COEF_SLOTS = 5
ID_VALUES = {9: 0x50514904, 7: 0x50513701}

COUNTER_NAMES = ("REF_MISSING", "LINE_LENGTH", "RUN_OVERFLOW",
                 "BLOB_OVERFLOW", "FIFO_OVERFLOW", "RECORDS", "FRAMES")


def counter_address(name):
    return REG_COUNTERS + 4 * COUNTER_NAMES.index(name)


def id_value(taps):
    return ID_VALUES[taps]


def kernel_coefs(taps):
    return taps // 2 + 1


def kernel_address(channel, k):
    return REG_KERNEL + 4 * (COEF_SLOTS * channel + k)


def absent_coefficients(taps):
    """Coefficient addresses past a shorter kernel: they read 0 and take writes with OKAY."""
    return [kernel_address(ch, k) for ch in range(3) for k in range(kernel_coefs(taps), COEF_SLOTS)]


# Hashes shared with the testbench image generator

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def mix32_array(x):
    x = np.asarray(x, dtype=np.uint64) & MASK32
    x ^= x >> np.uint64(16)
    x = (x * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    x ^= x >> np.uint64(15)
    x = (x * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    x ^= x >> np.uint64(16)
    return x


def image_hashes(seed, frame_seq, row, cols):
    line_key = mix32(seed ^ (frame_seq << 16) ^ row)
    h1 = mix32_array(np.uint64(line_key) ^ np.asarray(cols, dtype=np.uint64))
    h2 = mix32_array(h1 ^ np.uint64(0x9E3779B9))
    h3 = mix32_array(h2 ^ np.uint64(0x6A09E667))
    return h1.astype(np.int64), h2.astype(np.int64), h3.astype(np.int64)


def reference_pixels(seed, frame_seq, row, cols):
    h1, h2, _ = image_hashes(seed, frame_seq, row, cols)
    x = 1024 + (h1 & 0x7FF)
    y = 1024 + ((h1 >> 11) & 0x7FF)
    z = 1024 + (h2 & 0x7FF)
    return np.stack([x, y, z], axis=1)


def camera_pixels(seed, frame_seq, row, cols, mode, noise_bits, defects):
    """Camera image for one line segment: the reference plus noise and defects.

    mode 0 adds uniform noise of noise_bits bits to the reference, mode 1 is
    an independent random image. Each defect span (col0, col1, step, absolute,
    (dx, dy, dz)) then adds its delta with clamping, or sets the value.
    """
    cols = np.asarray(cols, dtype=np.int64)
    h1, h2, h3 = image_hashes(seed, frame_seq, row, cols)
    if mode == 1:
        pix = np.stack([h3 & 0xFFF, (h3 >> 12) & 0xFFF, (h2 >> 11) & 0xFFF], axis=1)
    else:
        pix = reference_pixels(seed, frame_seq, row, cols)
        if noise_bits:
            mask = (1 << noise_bits) - 1
            half = 1 << (noise_bits - 1)
            noise = np.stack([(h3 & mask) - half,
                              ((h3 >> 10) & mask) - half,
                              ((h3 >> 20) & mask) - half], axis=1)
            pix = np.clip(pix + noise, 0, 4095)
    for span in defects:
        col0, col1, step, absolute, delta = span
        hit = (cols >= col0) & (cols <= col1) & (((cols - col0) % step) == 0)
        if not hit.any():
            continue
        d = np.array(delta, dtype=np.int64)
        if absolute:
            pix[hit] = d & 0xFFF
        else:
            pix[hit] = np.clip(pix[hit] + d, 0, 4095)
    return pix


# Settings

def sign12(v):
    v &= 0xFFF
    return v - 4096 if v & 0x800 else v


def identity_kernel(taps):
    """The reset kernel: all of the gain (1024 in units of 1/1,024) on the centre tap."""
    return ((1024,) + (0,) * (kernel_coefs(taps) - 1),) * 3


def fit_kernel(kernel, taps):
    """A kernel cut to the coefficients that a level of `taps` has."""
    return tuple(tuple(channel[:kernel_coefs(taps)]) for channel in kernel)


@dataclass(frozen=True)
class Settings:
    """Settings as the registers hold them; the kernel has one tuple of c0 to cN per channel."""
    width: int = 4096
    thresh_low: int = 0xFFFF
    thresh_high: int = 0xFFFF
    weights: tuple = (0, 0, 0)
    kernel: tuple = identity_kernel(9)
    min_area: int = 0

    def registers(self):
        regs = [(REG_ACTIVE_WIDTH, self.width & 0x1FFF),
                (REG_THRESH_LOW, self.thresh_low & 0xFFFF),
                (REG_THRESH_HIGH, self.thresh_high & 0xFFFF),
                (REG_WEIGHTS, self.weights[0] | self.weights[1] << 8 | self.weights[2] << 16),
                (REG_MIN_AREA, self.min_area & 0xFF)]
        for ch in range(3):
            for k, coef in enumerate(self.kernel[ch]):
                regs.append((kernel_address(ch, k), coef & 0xFFF))
        return regs

    @staticmethod
    def from_registers(regs, taps=9):
        w = regs[REG_WEIGHTS]
        kernel = tuple(tuple(sign12(regs[kernel_address(ch, k)]) for k in range(kernel_coefs(taps)))
                       for ch in range(3))
        return Settings(width=regs[REG_ACTIVE_WIDTH] & 0x1FFF,
                        thresh_low=regs[REG_THRESH_LOW] & 0xFFFF,
                        thresh_high=regs[REG_THRESH_HIGH] & 0xFFFF,
                        weights=(w & 0xFF, (w >> 8) & 0xFF, (w >> 16) & 0xFF),
                        kernel=kernel, min_area=regs[REG_MIN_AREA] & 0xFF)


def reset_settings(taps=9):
    return Settings(kernel=identity_kernel(taps))


def staging_reset_values(taps=9):
    return dict(reset_settings(taps).registers())


# Arithmetic of the pixel pipeline

def saturate(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def opponent(diff):
    return saturate((diff @ OPPONENT.T + 128) >> 8, 13)


# The kernel's length gives the window: c0 to cH serve 2H + 1 taps

def vertical_filter(taps, kernel):
    k = np.array(kernel, dtype=np.int64)
    half = k.shape[1] - 1
    s = k[:, 0] * taps[half]
    for j in range(1, half + 1):
        s = s + k[:, j] * (taps[half - j] + taps[half + j])
    return saturate((s + 512) >> 10, 15)


def horizontal_filter(v, kernel):
    k = np.array(kernel, dtype=np.int64)
    half = k.shape[1] - 1
    n = len(v)
    p = np.zeros((n + 2 * half, 3), dtype=np.int64)
    p[half:half + n] = v
    s = k[:, 0] * p[half:half + n]
    for j in range(1, half + 1):
        s = s + k[:, j] * (p[half - j:half - j + n] + p[half + j:half + j + n])
    return saturate((s + 512) >> 10, 15)


def pixel_scores(h, weights):
    w = np.array(weights, dtype=np.int64)
    s = ((h * h) @ w) >> 12
    return np.minimum(s, SCORE_MAX)


def find_runs(weak):
    w = np.concatenate([[False], weak, [False]]).astype(np.int8)
    edges = np.diff(w)
    starts = np.nonzero(edges == 1)[0]
    ends = np.nonzero(edges == -1)[0] - 1
    return list(zip(starts.tolist(), ends.tolist()))


# Beat 1 bits 63:56 (SEQUENCE, LOSS) stay 0 here: they follow the order in
# which records are written, which the model leaves open, and the testbench
# checks them along the stream
def record_word(frame, col_min, col_max, row_first, row_last, score, area):
    beat0 = (col_min & 0xFFF) | (col_max & 0xFFF) << 12 | (row_first & 0xFFFF) << 24 \
        | (row_last & 0xFFFF) << 40 | (frame & 0xFF) << 56
    beat1 = (score & MASK32) | (area & 0xFFFFFF) << 32
    return beat1 << 64 | beat0


class ModelError(Exception):
    pass


# Stream descriptions shared with the case generator

@dataclass
class CamLine:
    """One stretch of camera pixels: a LINE operation of the camera program."""
    line_id: int
    frame_seq: int
    row: int
    col0: int
    length: int
    sof: bool = False
    sol: bool = True
    mode: int = 0
    noise_bits: int = 0
    defects: list = field(default_factory=list)
    gap_pos: int = 0
    gap_len: int = 0
    comb: int = 0
    idle_after: int = 0
    amb: int = 0

    def gaps(self):
        """Idle cycles after each pixel of the stretch, trailing idle excluded."""
        g = np.zeros(self.length, dtype=np.int64)
        if self.comb:
            g[self.comb - 1::self.comb] += 1
        if self.gap_len and 0 < self.gap_pos <= self.length:
            g[self.gap_pos - 1] += self.gap_len
        return g

    def cycles(self):
        return self.length + int(self.gaps().sum()) + self.idle_after


@dataclass
class RefLine:
    """One stretch of reference pixels: a LINE operation of the reference program."""
    frame_seq: int
    row: int
    col0: int
    length: int
    sof: bool = False
    sol: bool = True
    cam_line: int = -1
    skip_col: int = 0
    skip_len: int = 0
    hold: bool = False
    hold_col: int = 0
    hold_cam_col: int = 0
    hold_delay: int = 0
    stall_pct: int = 0
    sync: bool = False
    idle_after: int = 0


class ImageLine:
    """The image of one line segment, made when a pixel of it is first needed."""
    __slots__ = ("seed", "frame_seq", "row", "col0", "length", "pixels")

    def __init__(self, seed, frame_seq, row, col0, length):
        self.seed = seed
        self.frame_seq = frame_seq
        self.row = row
        self.col0 = col0
        self.length = length
        self.pixels = None

    def reference(self):
        if self.pixels is None:
            cols = np.arange(self.col0, self.col0 + self.length)
            self.pixels = reference_pixels(self.seed, self.frame_seq, self.row, cols)
        return self.pixels


class RefPixel:
    __slots__ = ("sof", "sol", "image", "offset", "hold")

    def __init__(self, sof, sol, image, offset, hold=None):
        self.sof = sof
        self.sol = sol
        self.image = image
        self.offset = offset
        self.hold = hold

    @property
    def data(self):
        return self.image.reference()[self.offset]

    def shows(self, frame_seq, row, col):
        """Whether this pixel is the reference image's pixel at that place."""
        image = self.image
        return image.frame_seq == frame_seq and image.row == row and image.col0 + self.offset == col


def expand_reference(ref_lines, seed):
    pixels = []
    for rl in ref_lines:
        if not isinstance(rl, RefLine):
            continue
        image = ImageLine(seed, rl.frame_seq, rl.row, rl.col0, rl.length)
        for i in range(rl.length):
            if rl.skip_len and rl.skip_col <= i < rl.skip_col + rl.skip_len:
                continue
            hold = None
            if rl.hold and i == rl.hold_col:
                hold = (rl.cam_line, rl.hold_cam_col)
            pixels.append(RefPixel(rl.sof and i == 0, rl.sol and i == 0, image, i, hold))
    return pixels


# Events of the settings and reset timeline, placed in the camera stream

@dataclass
class Commit:
    settings: Settings
    amb: int = 0


@dataclass
class CoreReset:
    """rst_n. With `full`, axil_rst_n is low with it and the stream alignment is cleared.

    With `sof_lost`, the camera's next frame start comes before the pipeline
    takes frames again: the trackers count it, and the pipeline waits for the
    one after it.
    """
    full: bool = False
    sof_lost: bool = False


@dataclass
class CounterClear:
    mask: int


@dataclass
class Idle:
    cycles: int


@dataclass
class AreaPreload:
    """The testbench overwrites the area of every open blob (area run only)."""
    area: int


@dataclass
class RecordFifoFull:
    """The record stream has stopped long enough for the record FIFO to be full, or is taken again."""
    full: bool


@dataclass
class Unknown:
    """A wait of unknown length (the camera waits for the control thread)."""
    pass


# Blob extraction

class Blob:
    __slots__ = ("frame", "frame_key", "col_min", "col_max", "row_first", "row_last",
                 "score", "area", "strong")

    def __init__(self, frame, frame_key, row):
        self.frame = frame
        self.frame_key = frame_key
        self.col_min = 1 << 30
        self.col_max = -1
        self.row_first = row
        self.row_last = row
        self.score = 0
        self.area = 0
        self.strong = False

    def add_run(self, start, end, row, score, strong):
        self.col_min = min(self.col_min, start)
        self.col_max = max(self.col_max, end)
        self.row_first = min(self.row_first, row)
        self.row_last = max(self.row_last, row)
        self.score = min(self.score + score, SUM_MAX)
        self.area = min(self.area + end - start + 1, AREA_MAX)
        self.strong = self.strong or strong

    def absorb(self, other):
        self.col_min = min(self.col_min, other.col_min)
        self.col_max = max(self.col_max, other.col_max)
        self.row_first = min(self.row_first, other.row_first)
        self.row_last = max(self.row_last, other.row_last)
        self.score = min(self.score + other.score, SUM_MAX)
        self.area = min(self.area + other.area, AREA_MAX)
        self.strong = self.strong or other.strong

    def word(self):
        return record_word(self.frame, self.col_min, self.col_max, self.row_first,
                           self.row_last, self.score, self.area)


class BlobExtractor:
    def __init__(self, model):
        self.model = model
        self.parent = {}
        self.blobs = {}
        self.next_id = 0
        self.prev = None
        self.pending = []
        self.merges_prev = 0
        self.closing_prev = 0
        self.min_area_current = 0
        self.min_area_previous = 0
        self.newest_frame = None
        self.newest_key = None

    def find(self, b):
        while self.parent[b] != b:
            self.parent[b] = self.parent[self.parent[b]]
            b = self.parent[b]
        return b

    def new_blob(self, frame, frame_key, row):
        b = self.next_id
        self.next_id += 1
        self.parent[b] = b
        self.blobs[b] = Blob(frame, frame_key, row)
        return b

    def min_area(self, blob):
        if blob.frame == self.newest_frame:
            return self.min_area_current
        return self.min_area_previous

    def row(self, frame, frame_key, row, scores, weak, strong, line, cycles, settings):
        # The first scored pixel of a frame rotates the MIN_AREA copies.
        # Current reloads only at a new epoch, and a frame's settings are those
        # of its epoch, so taking them at every frame gives the same value.
        if frame_key != self.newest_key:
            self.min_area_previous = self.min_area_current
            self.min_area_current = settings.min_area
            self.newest_frame = frame
            self.newest_key = frame_key

        # Closes pending from the last row happen as this row starts
        for b in self.pending:
            blob = self.blobs.pop(b)
            self.model.close_blob(blob, line, self.min_area(blob))
        closing_now = len(self.pending)
        self.pending = []

        runs = find_runs(weak)
        dropped = max(0, len(runs) - RUNS_PER_ROW)
        if dropped:
            self.model.count("RUN_OVERFLOW", dropped)
            runs = runs[:RUNS_PER_ROW]

        connectable = []
        open_prev = set()
        if self.prev is not None:
            p_key, p_row, p_runs = self.prev
            open_prev = {self.find(b) for _, _, b in p_runs}
            if p_key == frame_key and p_row == row - 1:
                connectable = p_runs

        cur = []
        new_labels = 0
        merges = 0
        j0 = 0
        for start, end in runs:
            while j0 < len(connectable) and connectable[j0][1] < start - 1:
                j0 += 1
            linked = []
            j = j0
            while j < len(connectable) and connectable[j][0] <= end + 1:
                if connectable[j][1] >= start - 1:
                    linked.append(connectable[j][2])
                j += 1
            if linked:
                root = self.find(linked[0])
                for other in linked[1:]:
                    r = self.find(other)
                    if r != root:
                        self.blobs[root].absorb(self.blobs.pop(r))
                        self.parent[r] = root
                        merges += 1
                b = root
            else:
                b = self.new_blob(frame, frame_key, row)
                new_labels += 1
            run_score = int(scores[start:end + 1].sum())
            run_strong = bool(strong[start:end + 1].any())
            self.blobs[b].add_run(start, end, row, run_score, run_strong)
            cur.append((start, end, b))

        cont = {self.find(b) for _, _, b in cur}
        open_prev = {self.find(b) for b in open_prev}
        self.pending = sorted(open_prev - cont)

        # A root absorbed in this row is one of open_prev already, and stays
        # reserved through the next row
        labels = len(open_prev) + closing_now + new_labels + self.merges_prev
        slots = 2 * len(runs) + 2 * merges + closing_now
        self.model.note_row(frame_key, row, line, labels, slots, cycles)
        self.merges_prev = merges
        self.prev = (frame_key, row, cur)

    def open_blobs(self):
        return len(self.blobs)

    def reset(self, line):
        """A core reset before `line`: pending closes may or may not have happened."""
        for b in self.pending:
            blob = self.blobs.pop(b)
            self.model.close_blob(blob, line, self.min_area(blob), uncertain=True)
        self.pending = []
        self.blobs = {}
        self.parent = {}
        self.prev = None
        self.merges_prev = 0
        self.min_area_current = 0
        self.min_area_previous = 0
        self.newest_frame = None
        self.newest_key = None


# The line buffer with its memory, as the specification describes it

class LineBuffer:
    def __init__(self, taps=9):
        self.taps = taps
        self.stored = taps - 1
        self.centre = taps // 2 - 1
        self.mem = np.zeros((self.stored, 4096, 3), dtype=np.int64)
        self.known = np.zeros((self.stored, 4096), dtype=bool)
        self.slots = [None] * self.stored

    def reset(self):
        self.slots = [None] * self.stored

    def process(self, line):
        """Reads the window for every pixel of an input line, then writes it back."""
        n = len(line.diffs)
        centre = self.slots[self.centre]
        out = None
        if centre is not None and n:
            taps = np.zeros((self.taps, n, 3), dtype=np.int64)
            if line.frame_key == centre["frame_key"]:
                taps[0] = line.diffs
            for k in range(self.stored):
                slot = self.slots[k]
                if slot is None or slot["frame_key"] != centre["frame_key"]:
                    continue
                if not self.known[k, :n].all():
                    raise ModelError("a score would read line-buffer memory that was never written "
                                     f"(slot {k}, row {centre['row']})")
                taps[k + 1] = self.mem[k, :n]
            v = vertical_filter(taps, centre["settings"].kernel)
            out = dict(frame=centre["frame"], frame_key=centre["frame_key"], row=centre["row"],
                       settings=centre["settings"], v=v)
        if n:
            self.mem[1:, :n] = self.mem[:-1, :n].copy()
            self.mem[0, :n] = line.diffs
            self.known[1:, :n] = self.known[:-1, :n].copy()
            self.known[0, :n] = True
        return out

    def line_end(self, line, complete):
        if complete:
            self.slots = [dict(frame=line.frame, frame_key=line.frame_key, row=line.row,
                               settings=line.settings)] + self.slots[:-1]
        else:
            self.slots = [None] * self.stored


@dataclass
class InputLine:
    frame: int
    frame_key: tuple
    row: int
    settings: Settings
    line_id: int
    diffs: list = field(default_factory=list)
    length: int = 0
    cycles: int = 0


class Model:
    """Runs one testbench case through the specified function."""

    IDLE_DROP_CYCLES = 24

    def __init__(self, ref_seed, amb_choice="new", taps=9):
        self.seed = ref_seed
        self.amb_choice = amb_choice
        self.taps = taps
        self.records = []
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.row_notes = []
        self.frames = {}
        self.amb_frames = {}
        self.linebuf = LineBuffer(taps)
        self.blobs = BlobExtractor(self)
        self.core_epoch = 0
        self.deferred = set()
        self.all_scores = []
        self.fifo_full = False
        self._reset_core_state()
        self._reset_alignment()

    # Bookkeeping

    def count(self, name, n=1):
        self.counters[name] = min(self.counters[name] + n, MASK32)

    def note_row(self, frame_key, row, line, labels, slots, cycles):
        self.row_notes.append(dict(frame_key=frame_key, row=row, line=line, labels=labels,
                                   slots=slots, cycles=cycles))

    def close_blob(self, blob, line, min_area, uncertain=False):
        if not blob.strong or blob.area < min_area:
            return
        if self.fifo_full:
            self.count("FIFO_OVERFLOW")
            return
        self.count("RECORDS")
        self.records.append(dict(word=blob.word(), frame_key=blob.frame_key, close_line=line,
                                 uncertain=uncertain, epoch=self.core_epoch))

    # Core reset

    def _reset_core_state(self):
        self.tracking = False
        self.frame = None
        self.row = 0
        self.line = None
        self.active = reset_settings(self.taps)
        self.pending = None
        self.frame_settings = self.active
        self.frame_key = None
        self.h_prev = None
        self.sof_lost = False

    def _reset_alignment(self):
        self.track_frame = None
        self.track_row = 0
        self.col = -1
        self.ref_tracking = False
        self.ref_frame = None
        self.ref_pos = None
        self.ref_head_index = None
        self.last_cam_pos = None

    def core_reset(self, line_id):
        self.linebuf.reset()
        self.blobs.reset(line_id)
        for name in COUNTER_NAMES:
            self.counters[name] = 0
        # Records closed shortly before the reset may still sit in the record FIFO
        for rec in self.records:
            if rec["epoch"] == self.core_epoch and rec["close_line"] > line_id - 2:
                rec["uncertain"] = True
        self.core_epoch += 1
        self._reset_core_state()

    # Reference stream

    def _ref_entry_position(self, i):
        px = self.refs[i]
        if px.sof:
            self.ref_frame = 0 if self.ref_frame is None else (self.ref_frame + 1) % TRACK_FRAMES
            self.ref_pos = (self.ref_frame, 0, 0)
            self.ref_tracking = True
        elif not self.ref_tracking:
            return None
        elif px.sol:
            self.ref_pos = (self.ref_frame, (self.ref_pos[1] + 1) % TRACK_ROWS, 0)
        else:
            self.ref_pos = (self.ref_frame, self.ref_pos[1], self.ref_pos[2] + 1)
        return self.ref_pos

    def _ref_head(self):
        """Position of the reference FIFO head, or None when there is none."""
        while True:
            if self.ref_index >= len(self.refs):
                return None
            if self.ref_index in self.hold_blocked:
                return None
            if self.ref_head_index != self.ref_index:
                pos = self._ref_entry_position(self.ref_index)
                if pos is None:
                    # Before the first frame start: accepted and discarded
                    self.ref_index += 1
                    continue
                self.ref_head_index = self.ref_index
                self.ref_head_pos = pos
            return self.ref_head_pos

    def _ref_pop(self):
        self.ref_index += 1

    @staticmethod
    def _compare(head, cam):
        for index, span in ((0, TRACK_FRAMES), (1, TRACK_ROWS)):
            d = (head[index] - cam[index]) % span
            if d:
                return "behind" if d >= span // 2 else "ahead"
        if head[2] == cam[2]:
            return "equal"
        return "behind" if head[2] < cam[2] else "ahead"

    def _idle(self, cycles):
        """Camera idle cycles: the FIFO drops heads that no camera pixel can use."""
        if self.last_cam_pos is None:
            return
        while True:
            head = self._ref_head()
            if head is None or self._compare(head, self.last_cam_pos) == "ahead":
                return
            if cycles is None or cycles < self.IDLE_DROP_CYCLES:
                raise ModelError(f"reference {head} is stale after camera pixel {self.last_cam_pos} "
                                 f"but the camera gap is only {cycles} cycles")
            self._ref_pop()

    def _release_holds(self, line_id, col):
        for i, key in list(self.hold_keys.items()):
            if key == (line_id, col):
                self.hold_blocked.discard(i)
                del self.hold_keys[i]

    # Camera stream

    def _end_line(self):
        line = self.line
        self.line = None
        if line is None:
            return
        width = line.settings.width
        if line.length != width:
            self.count("LINE_LENGTH")
        self._process_line(line, line.length >= width)

    def _process_line(self, line, complete):
        line.diffs = opponent(np.array(line.diffs, dtype=np.int64).reshape(-1, 3))
        out = self.linebuf.process(line)
        self.linebuf.line_end(line, complete)
        if out is not None:
            self._vertical_row(out, line)

    def _vertical_row(self, out, line):
        key = (out["frame_key"], out["row"])
        # Lines past the last row number all carry row 65535
        if self.h_prev == key and out["row"] != ROW_MAX:
            raise ModelError(f"two vertical rows in a row share frame and row {key}")
        self.h_prev = key
        s = out["settings"]
        h = horizontal_filter(out["v"], s.kernel)
        scores = pixel_scores(h, s.weights)
        weak = scores >= s.thresh_low
        strong = scores >= s.thresh_high
        self.all_scores.extend(scores.tolist())
        self.blobs.row(out["frame"], out["frame_key"], out["row"], scores, weak, strong,
                       line.line_id, line.cycles, s)

    def _frame_start(self, cl):
        self.frame = 0 if self.frame is None else (self.frame + 1) & 0xFF
        self.count("FRAMES")
        if self.pending is not None:
            commit = self.pending
            if commit.amb and self.amb_choice == "old" and commit.amb not in self.deferred:
                self.deferred.add(commit.amb)
            else:
                # A new active width empties the line buffer
                if commit.settings.width != self.active.width:
                    self.linebuf.reset()
                self.active = commit.settings
                self.pending = None
        self.frame_settings = self.active
        self.frame_key = (self.core_epoch, self.frame, len(self.frames))
        self.frames[self.frame_key] = dict(settings=self.frame_settings, frame_seq=cl.frame_seq)
        self.tracking = True

    def _camera_line(self, cl):
        # A line without noise or defects equals the reference image, so its
        # pixels are made only where they meet another image
        plain = cl.mode == 0 and cl.noise_bits == 0 and not cl.defects
        cam = None
        gaps = cl.gaps()
        gaps[-1] += cl.idle_after
        for i in range(cl.length):
            first = i == 0
            sof = cl.sof and first
            sol = cl.sol and first
            # The trackers follow every pixel from the first frame start on
            aligned = True
            if sof:
                self.track_frame = 0 if self.track_frame is None else (self.track_frame + 1) % TRACK_FRAMES
                self.track_row = 0
                self.col = 0
            elif self.track_frame is None:
                aligned = False
            elif sol:
                self.track_row = (self.track_row + 1) % TRACK_ROWS
                self.col = 0
            else:
                self.col += 1

            # The pipeline takes pixels from its own first frame start on
            tracked = aligned
            if not aligned:
                pass
            elif sof and self.sof_lost:
                self.sof_lost = False
                tracked = False
            elif sof:
                self._end_line()
                self._frame_start(cl)
                self.row = 0
                self._start_line(cl)
                if cl.amb:
                    self.amb_frames[cl.amb] = self.frame_key
            elif not self.tracking:
                tracked = False
            elif sol:
                self._end_line()
                self.row = min(self.row + 1, ROW_MAX)
                self._start_line(cl)
            elif self.line is None:
                self._start_line(cl)
            if tracked:
                self.line.length += 1
                if self.col < self.frame_settings.width:
                    if not plain or not self._head_shows(cl, i):
                        if cam is None:
                            cam = camera_pixels(self.seed, cl.frame_seq, cl.row,
                                                np.arange(cl.col0, cl.col0 + cl.length), cl.mode,
                                                cl.noise_bits, cl.defects)
                        self._pair_pixel(cam[i])
                    else:
                        self._pair_pixel(None)
            elif aligned:
                self._pass_pixel()
            self._release_holds(cl.line_id, i)
            if i < cl.length - 1 and gaps[i]:
                self._idle(int(gaps[i]))
        self._pending_gap = int(gaps[-1]) if cl.length else 0
        if self.line is not None:
            self.line.cycles += cl.cycles()

    def _pass_pixel(self):
        """A camera pixel that the trackers follow and the pipeline does not take."""
        pos = (self.track_frame, self.track_row, self.col)
        head = self._ref_head()
        if head is not None and self._compare(head, pos) != "ahead":
            self._ref_pop()
        self.last_cam_pos = pos

    def _head_shows(self, cl, i):
        return (self.ref_index < len(self.refs)
                and self.refs[self.ref_index].shows(cl.frame_seq, cl.row, cl.col0 + i))

    def _pair_pixel(self, cam):
        """Pairs a camera pixel with the FIFO head; `cam` None is a pixel equal to the head's image."""
        pos = (self.track_frame, self.track_row, self.col)
        head = self._ref_head()
        rel = None if head is None else self._compare(head, pos)
        if rel == "equal":
            if cam is None:
                d = NO_DIFFERENCE
            else:
                d = cam - self.refs[self.ref_index].data
            self._ref_pop()
        else:
            d = NO_DIFFERENCE
            if rel == "behind":
                self._ref_pop()
            self.count("REF_MISSING")
        self.line.diffs.append(d)
        self.last_cam_pos = pos

    def _start_line(self, cl):
        self.line = InputLine(frame=self.frame, frame_key=self.frame_key, row=self.row,
                              settings=self.frame_settings, line_id=cl.line_id)

    def run(self, cam_events, ref_lines):
        self.refs = expand_reference(ref_lines, self.seed)
        self.ref_index = 0
        self.ref_frame = None
        self.hold_blocked = set()
        self.hold_keys = {}
        for i, px in enumerate(self.refs):
            if px.hold is not None:
                self.hold_keys[i] = px.hold
        # A held pixel blocks itself and every pixel behind it until released
        self.hold_blocked = set(self.hold_keys)
        self._pending_gap = 0
        gap = 0
        last_line = 0
        for ev in cam_events:
            if isinstance(ev, CamLine):
                if self.last_cam_pos is not None and gap is not None:
                    self._idle(gap)
                elif gap is None:
                    self._idle(None)
                self._camera_line(ev)
                gap = self._pending_gap
                last_line = ev.line_id
            elif isinstance(ev, Idle):
                if gap is not None:
                    gap += ev.cycles
                if self.line is not None:
                    self.line.cycles += ev.cycles
            elif isinstance(ev, Unknown):
                gap = None
            elif isinstance(ev, Commit):
                self.pending = ev
            elif isinstance(ev, CoreReset):
                self._core_reset_at(last_line + 1, ev)
                if ev.full:
                    gap = None
            elif isinstance(ev, AreaPreload):
                self._area_preload(ev.area)
            elif isinstance(ev, RecordFifoFull):
                self._end_line()
                if self.blobs.pending:
                    raise ModelError("the record FIFO fills or empties while blobs wait to close")
                self.fifo_full = ev.full
            elif isinstance(ev, CounterClear):
                for i, name in enumerate(COUNTER_NAMES):
                    if ev.mask >> i & 1:
                        self.counters[name] = 0
        # The last line never ends; its pixels are scored but its row is not stored
        if self.line is not None:
            line = self.line
            self.line = None
            self._process_line(line, False)
        return self

    def _area_preload(self, area):
        """Scores the line that has arrived, then sets the area of every open blob."""
        self._end_line()
        if self.blobs.pending:
            raise ModelError("an area preload while blobs wait to close")
        for blob in self.blobs.blobs.values():
            blob.area = area

    def _core_reset_at(self, line_id, reset):
        self.core_reset(line_id)
        self.sof_lost = reset.sof_lost
        if not reset.full:
            return
        # Both resets clear the FIFO and the trackers, and the reference is
        # discarded up to its next frame start
        self._reset_alignment()
        while self.ref_index < len(self.refs) and not self.refs[self.ref_index].sof:
            self.ref_index += 1

    # Results

    def results(self):
        return dict(records=self.records, counters=dict(self.counters),
                    open_blobs=self.blobs.open_blobs(),
                    rows=self.row_notes, frames=self.frames, amb_frames=self.amb_frames)
