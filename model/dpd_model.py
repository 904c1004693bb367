"""Innisfail-DPD reference model."""

import copy
from dataclasses import dataclass, field

import numpy as np

HBMIN = 32
MIN_WIDTH = 54
MAX_WIDTH = 4096
MAX_HEIGHT = 8191
HALO = 19
CELL = 16

SHORT_LINE = 0x01
LONG_LINE = 0x02
VALID_GAP = 0x04
MISSING_SOL = 0x08
MISSING_EOL = 0x10
BAD_FRAME = 0x20
EARLY_SOF = 0x40
FIFO_OVERFLOW = 0x80
FLAG_NAMES = ("short_line", "long_line", "valid_gap", "missing_sol",
              "missing_eol", "bad_frame", "early_sof", "fifo_overflow")

SUM_BITS = 14
TEXTURE_BITS = 16
WSUM_BITS = 25
DSUM_BITS = 34
WEIGHT_MAX = (1 << 24) - 1

CELL_TYPE = 0
WINDOW_TYPE = 1
FRAME_END_TYPE = 2

# Neighbour order of the census descriptor, bit 0 first
NEIGHBOURS = tuple((dy, dx) for dy in range(-3, 4) for dx in range(-3, 4)
                   if (dy, dx) != (0, 0))


def vbmin(width):
    return 3 * (width + HBMIN) + HBMIN


def check_shifts(shifts):
    if shifts % 2 or not 24 <= shifts <= 32:
        raise ValueError(f"SHIFTS must be even and 24 to 32, not {shifts}")


def trunc_div(numerator, denominator):
    """Integer division rounding toward zero, for ints or int64 arrays."""
    if isinstance(numerator, np.ndarray) or isinstance(denominator, np.ndarray):
        quotient = np.abs(numerator) // np.abs(denominator)
        return np.where((numerator < 0) != (denominator < 0), -quotient, quotient)
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cell_grid(height, width):
    """Cell rows and cell columns of an H x W frame."""
    return height // CELL, (width - 2 * HALO) // CELL


# Configuration

@dataclass
class Window:
    col0: int = 0
    col1: int = 0
    row0: int = 0
    row1: int = 0
    enable: bool = False

    def check(self):
        for name, value, top in (("COL0", self.col0, 255), ("COL1", self.col1, 255),
                                 ("ROW0", self.row0, 511), ("ROW1", self.row1, 511)):
            if not 0 <= value <= top:
                raise ValueError(f"{name} {value} outside 0 to {top}")


@dataclass
class Config:
    enable: bool = False
    copy_id: int = 0
    gain: int = 0
    shift: int = 0
    texture_floor: int = 0
    windows: list = field(default_factory=lambda: [Window() for _ in range(8)])

    def check(self):
        for name, value, top in (("COPY_ID", self.copy_id, 3), ("GAIN", self.gain, 255),
                                 ("SHIFT", self.shift, 15),
                                 ("TEXTURE_FLOOR", self.texture_floor, 65535)):
            if not 0 <= value <= top:
                raise ValueError(f"{name} {value} outside 0 to {top}")
        if len(self.windows) != 8:
            raise ValueError("a configuration has exactly eight windows")
        for window in self.windows:
            window.check()

    @classmethod
    def from_registers(cls, ctrl, conf, rect_col, rect_row):
        """Decode CTRL, CONF and the eight RECTk_COL and RECTk_ROW words."""
        windows = [Window(col0=col & 0xFF, col1=(col >> 8) & 0xFF,
                          row0=row & 0x1FF, row1=(row >> 16) & 0x1FF,
                          enable=bool(col >> 31 & 1))
                   for col, row in zip(rect_col, rect_row)]
        return cls(enable=bool(ctrl & 1), copy_id=(ctrl >> 4) & 3,
                   gain=conf & 0xFF, shift=(conf >> 8) & 0xF,
                   texture_floor=(conf >> 16) & 0xFFFF, windows=windows)


# Census, texture and cost

def census_at(image, x, y):
    """Descriptor of one pixel, written out plainly. Columns must be 3 to W-4."""
    height = len(image)
    centre = int(image[y][x])
    descriptor = 0
    for bit, (dy, dx) in enumerate(NEIGHBOURS):
        row = y + dy
        if 0 <= row < height and int(image[row][x + dx]) < centre:
            descriptor |= 1 << bit
    return descriptor


def cost_at(left, right, x, y, s, shifts=32):
    """Cost of shift s at one pixel, written out plainly."""
    other = x + s - shifts // 2
    return bin(census_at(left, x, y) ^ census_at(right, other, y)).count("1")


def census(image, first_row=0, last_row=None):
    """Descriptors (uint64) of rows first_row to last_row-1, every column.

    Rows outside 0 to H-1 give 0 bits. Columns 0 to 2 and W-3 to W-1 get 0 bits
    from their missing neighbours too, but no result ever uses them.
    """
    image = np.asarray(image)
    height, width = image.shape
    if last_row is None:
        last_row = height
    rows = last_row - first_row

    # pad with 256 so that a missing neighbour never compares less
    padded = np.full((rows + 6, width + 6), 256, dtype=np.int16)
    top = max(0, first_row - 3)
    bottom = min(height, last_row + 3)
    padded[top - first_row + 3:bottom - first_row + 3, 3:width + 3] = image[top:bottom]

    centre = padded[3:rows + 3, 3:width + 3]
    descriptor = np.zeros((rows, width), dtype=np.uint64)
    for bit, (dy, dx) in enumerate(NEIGHBOURS):
        neighbour = padded[3 + dy:3 + dy + rows, 3 + dx:3 + dx + width]
        descriptor |= (neighbour < centre).astype(np.uint64) << np.uint64(bit)
    return descriptor


def texture(left):
    """|L(x+1, y) - L(x-1, y)| for every pixel, 0 in columns 0 and W-1."""
    left = np.asarray(left, dtype=np.int64)
    result = np.zeros_like(left)
    result[:, 1:-1] = np.abs(left[:, 2:] - left[:, :-2])
    return result


def cell_sums(left, right, shifts=32, cell_rows=None):
    """S (rows x cols x SHIFTS) and T (rows x cols) of the frame's cells.

    cell_rows limits the cell rows computed. Rows below the array are masked,
    so an array cut short must only be asked for cells it holds in full.
    """
    check_shifts(shifts)
    left = np.asarray(left)
    right = np.asarray(right)
    height, width = left.shape
    grid_rows, cols = cell_grid(height, width)
    rows = grid_rows if cell_rows is None else cell_rows
    half = shifts // 2
    span = CELL * cols
    sums = np.zeros((rows, cols, shifts), dtype=np.int64)
    texture_sums = np.zeros((rows, cols), dtype=np.int64)

    # work in strips of cell rows to bound memory on large frames
    strip = 8
    for first in range(0, rows, strip):
        last = min(rows, first + strip)
        y0 = CELL * first
        y1 = CELL * last
        left_desc = census(left, y0, y1)[:, HALO:HALO + span]
        right_desc = census(right, y0, y1)

        for s in range(shifts):
            start = HALO + s - half
            cost = np.bitwise_count(left_desc ^ right_desc[:, start:start + span])
            cost = cost.reshape(last - first, CELL, cols, CELL).astype(np.int64)
            sums[first:last, :, s] = cost.sum(axis=(1, 3))

        strip_texture = texture(left[y0:y1])[:, HALO:HALO + span]
        texture_sums[first:last] = strip_texture.reshape(last - first, CELL, cols, CELL).sum(axis=(1, 3))

    assert sums.size == 0 or sums.max() < 1 << SUM_BITS
    assert texture_sums.size == 0 or texture_sums.max() < 1 << TEXTURE_BITS
    return sums, texture_sums


# Cell results

@dataclass
class Cells:
    s0: np.ndarray
    edge: np.ndarray
    curvature: np.ndarray
    offset: np.ndarray
    disparity: np.ndarray
    confidence: np.ndarray


def parabola_offset(minus, centre, plus):
    """trunc(8 * (cm - cp) / curv), or 0 when curv is 0."""
    curvature = minus + plus - 2 * centre
    if curvature == 0:
        return 0
    return trunc_div(8 * (minus - plus), curvature)


def finalize(sums, texture_sums, config, shifts=32):
    """Minimum, parabola fit and confidence of every cell."""
    sums = np.asarray(sums, dtype=np.int64)
    texture_sums = np.asarray(texture_sums, dtype=np.int64)
    assert sums.shape[-1] == shifts

    # pick the first least sum
    s0 = np.argmin(sums, axis=-1)
    edge = (s0 == 0) | (s0 == shifts - 1)

    # fit the parabola through the minimum and its neighbours
    minus = np.take_along_axis(sums, np.clip(s0 - 1, 0, shifts - 1)[..., None], -1)[..., 0]
    centre = np.take_along_axis(sums, s0[..., None], -1)[..., 0]
    plus = np.take_along_axis(sums, np.clip(s0 + 1, 0, shifts - 1)[..., None], -1)[..., 0]
    curvature = np.where(edge, 0, minus + plus - 2 * centre)
    safe = np.where(curvature == 0, 1, curvature)
    offset = np.where(curvature == 0, 0, trunc_div(8 * (minus - plus), safe))
    disparity = 16 * (s0 - shifts // 2) + offset

    # scale the curvature into the confidence
    confidence = np.minimum(255, (curvature * config.gain) >> config.shift)
    confidence = np.where(edge | (texture_sums < config.texture_floor), 0, confidence)

    assert np.all((offset >= -8) & (offset <= 8))
    assert np.all((disparity >= -256) & (disparity <= 240))
    return Cells(s0=s0, edge=edge.astype(np.int64), curvature=curvature, offset=offset,
                 disparity=disparity, confidence=confidence.astype(np.int64))


# Windows

def window_sums(cells, window):
    """Wsum and Dsum of the cells inside one window."""
    rows, cols = cells.confidence.shape
    if window.row0 > window.row1 or window.col0 > window.col1:
        return 0, 0
    region = (slice(window.row0, min(rows, window.row1 + 1)),
              slice(window.col0, min(cols, window.col1 + 1)))
    confidence = cells.confidence[region]
    weight_sum = int(confidence.sum())
    disparity_sum = int((confidence * cells.disparity[region]).sum())
    assert weight_sum < 1 << WSUM_BITS
    assert -(1 << (DSUM_BITS - 1)) <= disparity_sum < 1 << (DSUM_BITS - 1)
    return weight_sum, disparity_sum


def window_result(weight_sum, disparity_sum):
    """Window disparity and the saturated weight field."""
    disparity = trunc_div(disparity_sum, weight_sum) if weight_sum else 0
    assert -256 <= disparity <= 255
    return disparity, min(weight_sum, WEIGHT_MAX)


# Flits

def cell_flit(copy_id, row, col, disparity, confidence, edge):
    return (CELL_TYPE << 38 | copy_id << 36 | row << 27 | col << 19
            | (disparity & 0x3FF) << 9 | confidence << 1 | edge)


def window_flit(copy_id, index, disparity, weight):
    return WINDOW_TYPE << 38 | copy_id << 36 | index << 33 | (disparity & 0x1FF) << 24 | weight


def frame_end_flit(copy_id, count, flags):
    return FRAME_END_TYPE << 38 | copy_id << 36 | (count & 0xFFFF) << 20 | flags & 0xFF


def decode_flit(flit):
    """Fields of one flit as a dict, signed where the field is signed."""
    kind = flit >> 38 & 3
    fields = {"copy_id": flit >> 36 & 3}
    if kind == CELL_TYPE:
        fields.update(type="cell", row=flit >> 27 & 0x1FF, col=flit >> 19 & 0xFF,
                      disparity=to_signed(flit >> 9, 10), confidence=flit >> 1 & 0xFF,
                      edge=flit & 1)
    elif kind == WINDOW_TYPE:
        fields.update(type="window", index=flit >> 33 & 7,
                      disparity=to_signed(flit >> 24, 9), weight=flit & WEIGHT_MAX)
    elif kind == FRAME_END_TYPE:
        fields.update(type="frame_end", count=flit >> 20 & 0xFFFF,
                      reserved=flit >> 8 & 0xFFF, flags=flit & 0xFF)
    else:
        fields.update(type="invalid")
    return fields


def flag_names(flags):
    return [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]


def describe_flit(flit):
    fields = decode_flit(flit)
    kind = fields.pop("type")
    if kind == "frame_end":
        fields["flags"] = "+".join(flag_names(fields["flags"])) or "none"
    text = " ".join(f"{name} {value}" for name, value in fields.items())
    return f"{kind} {text} (0x{flit:010x})"


# Frame results

def cell_flits(cells, copy_id, count=None):
    """Cell flits in row and column order, the first count of them if given."""
    rows, cols = cells.confidence.shape
    total = rows * cols if count is None else count
    flits = []
    for index in range(total):
        row, col = divmod(index, cols)
        flits.append(cell_flit(copy_id, row, col, int(cells.disparity[row, col]),
                               int(cells.confidence[row, col]), int(cells.edge[row, col])))
    return flits


def window_flits(cells, config):
    flits = []
    for index, window in enumerate(config.windows):
        if window.enable:
            disparity, weight = window_result(*window_sums(cells, window))
            flits.append(window_flit(config.copy_id, index, disparity, weight))
    return flits


def check_frame(left, right):
    left = np.asarray(left)
    right = np.asarray(right)
    if left.shape != right.shape or left.ndim != 2:
        raise ValueError("left and right must be H x W arrays of one shape")
    if left.dtype != np.uint8 or right.dtype != np.uint8:
        raise ValueError("samples must be uint8")
    height, width = left.shape
    if not MIN_WIDTH <= width <= MAX_WIDTH or not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"frame of {height} x {width} outside the limits")
    return left, right


def frame_cells(left, right, config, shifts=32):
    left, right = check_frame(left, right)
    return finalize(*cell_sums(left, right, shifts), config, shifts)


def frame_flits(left, right, config, shifts=32, count=1, flags=0):
    """Every flit of one complete frame, or none while ENABLE is 0."""
    config.check()
    check_shifts(shifts)
    if not config.enable:
        return []
    cells = frame_cells(left, right, config, shifts)
    return (cell_flits(cells, config.copy_id) + window_flits(cells, config)
            + [frame_end_flit(config.copy_id, count, flags)])


# Stream level

class FrameRecord:
    """One ended frame of the Engine.

    flits is the list the frame must send. For an aborted frame it holds only the
    frame-end flit, and cell_flits lists every cell flit that the frame could have
    finished before the abort, of which the sent cells must be a prefix.
    """

    def __init__(self, engine, frame, count, flags, aborted, end_cycle):
        self.shifts = engine.shifts
        self.config = frame.config
        self.count = count
        self.flags = flags
        self.aborted = aborted
        self.start_cycle = frame.start_cycle
        self.end_cycle = end_cycle
        self.width = frame.width
        self.height = len(frame.left_rows)
        self._frame = frame
        self._sums = None

    def _compute(self):
        if self._sums is not None:
            return
        frame = self._frame
        self._cell_count = 0
        self._sums = (np.zeros((0, 0, self.shifts), np.int64), np.zeros((0, 0), np.int64))
        if self.width is None or not self._frame.left_rows:
            return
        left = np.array(frame.left_rows, dtype=np.uint8)
        right = np.array(frame.right_rows, dtype=np.uint8)
        rows, cols = cell_grid(*left.shape)
        if not self.aborted:
            self._sums = cell_sums(left, right, self.shifts)
            self._cell_count = rows * cols
            return

        # add the part of the line that was cut and keep the cells it completes
        lines = len(left)
        received = len(frame.current_left)
        partial = np.zeros((2, 1, self.width), dtype=np.uint8)
        partial[0, 0, :received] = frame.current_left
        partial[1, 0, :received] = frame.current_right
        left = np.concatenate([left, partial[0]])
        right = np.concatenate([right, partial[1]])

        # cell row r needs line 16r+18 up to column 36 + 16c + SHIFTS/2
        full_rows = max(0, (lines - CELL - 3) // CELL + 1) if lines >= CELL + 3 else 0
        count = full_rows * cols
        cell_rows = full_rows
        if lines >= CELL + 2 and (lines - CELL - 2) % CELL == 0:
            last_column = received - 1
            done = sum(1 for col in range(cols)
                       if 2 * HALO - 2 + CELL * col + self.shifts // 2 <= last_column)
            count += done
            cell_rows += 1 if done else 0
        self._sums = cell_sums(left, right, self.shifts, cell_rows=cell_rows)
        self._cell_count = count

    def cells(self, config=None):
        """Cell results of the finished (or finishable) cells under a configuration."""
        self._compute()
        return finalize(*self._sums, config or self.config, self.shifts)

    @property
    def cell_count(self):
        self._compute()
        return self._cell_count

    def cell_flits_with(self, config):
        if not config.enable:
            return []
        return cell_flits(self.cells(config), config.copy_id, self.cell_count)

    def flits_with(self, config):
        """The flits this frame sends under another configuration."""
        if not config.enable:
            return []
        end = frame_end_flit(config.copy_id, self.count, self.flags)
        if self.aborted:
            return [end]
        cells = self.cells(config)
        return cell_flits(cells, config.copy_id) + window_flits(cells, config) + [end]

    @property
    def cell_flits(self):
        return self.cell_flits_with(self.config)

    @property
    def flits(self):
        return self.flits_with(self.config)

    def check(self, sent, config=None):
        """Problems found in a list of sent flits, empty when they are right."""
        config = config or self.config
        expected = self.flits_with(config)
        if not self.aborted:
            return compare_flits(expected, list(sent))
        if not config.enable:
            return compare_flits([], list(sent))
        sent = list(sent)
        problems = compare_flits(expected, sent[-1:])
        possible = self.cell_flits_with(config)
        cells = sent[:-1]
        if len(cells) > len(possible):
            problems.append(f"{len(cells)} cell flits sent, at most {len(possible)} possible")
        problems += compare_flits(possible[:len(cells)], cells[:len(possible)])
        return problems


def compare_flits(expected, sent):
    problems = []
    for index, (want, got) in enumerate(zip(expected, sent)):
        if want != got:
            problems.append(f"flit {index}: expected {describe_flit(want)}, got {describe_flit(got)}")
    if len(expected) != len(sent):
        problems.append(f"{len(sent)} flits sent, {len(expected)} expected")
    return problems


class _Frame:
    def __init__(self, config, start_cycle):
        self.config = config
        self.start_cycle = start_cycle
        self.width = None
        self.line = 0
        self.column = 0
        self.left_rows = []
        self.right_rows = []
        self.current_left = []
        self.current_right = []
        self.last_eol_cycle = None
        self.ready_cycle = None


IDLE = "idle"
LINE = "line"
GAP = "gap"
FLUSH = "flush"


class Engine:
    """Pixel port framing, protocol errors, frame counts and status of one copy."""

    def __init__(self, shifts=32, config=None):
        check_shifts(shifts)
        self.shifts = shifts
        self.config = config if config is not None else Config()
        self.cycle = 0
        self.frames = []
        self.violations = []
        self.reset()

    def reset(self):
        """Core reset. A frame in progress is dropped and the counters restart."""
        self.state = IDLE
        self.frame = None
        self.frame_count = 0
        self.pending_flags = 0
        self.sticky_flags = 0
        self.error_frames = 0
        self.overflow_count = 0
        self.overflow_seen = False

    # Status words

    def status(self, tag=0, loaded=False):
        return self.frame_count | (tag & 0xFF) << 16 | int(loaded) << 24 | int(self.overflow_seen) << 25

    def errors(self):
        return self.sticky_flags | self.error_frames << 16

    def overflow(self):
        return self.overflow_count

    def drop_local_flit(self):
        """Account for a local flit dropped at a full chain FIFO."""
        self._raise(FIFO_OVERFLOW)
        self.overflow_seen = True
        self.overflow_count = (self.overflow_count + 1) & 0xFFFF

    # Cycle level

    def step(self, valid, left=0, right=0, sof=0, sol=0, eol=0, eof=0):
        """One core_clk cycle of the pixel ports."""
        self._close_flush()
        if valid:
            self._pixel(int(left), int(right), bool(sof), bool(sol), bool(eol), bool(eof))
        elif self.state == LINE:
            self._abort(VALID_GAP)
        self.cycle += 1

    def idle(self, cycles):
        """Cycles with pix_valid low."""
        if cycles <= 0:
            return
        if self.state == LINE:
            self.step(0)
            cycles -= 1
        self.cycle += cycles
        self._close_flush()

    def feed_cycles(self, valid, left, right, sof, sol, eol, eof):
        """Cycles given as equal-length sequences, one entry per cycle."""
        for cycle in zip(valid, left, right, sof, sol, eol, eof):
            self.step(*cycle)

    def feed_line(self, left, right, sof=False, eof=False, blank=HBMIN):
        """blank idle cycles, then one contiguous line with pix_sol and pix_eol."""
        left = np.asarray(left, dtype=np.uint8)
        right = np.asarray(right, dtype=np.uint8)
        length = len(left)
        self.idle(blank)
        self._close_flush()
        frame = self.frame

        # take a well-formed line at once
        if self.state == GAP and not sof and length == frame.width and frame.line + 1 < MAX_HEIGHT:
            self._check_blank()
            frame.line += 1
            self._take_line(left, right, eof, length)
            return
        if self.state == IDLE and sof and MIN_WIDTH <= length <= MAX_WIDTH:
            self._start_frame()
            self.frame.width = length
            self._take_line(left, right, eof, length)
            return
        if self.state == IDLE and not sof:
            self.cycle += length
            return

        # otherwise go cycle by cycle
        for column in range(length):
            last = column == length - 1
            self.step(1, left[column], right[column], sof and column == 0, column == 0,
                      last, eof and last)

    def feed_frame(self, left, right, blank=HBMIN, vblank=None, config=None):
        """A whole frame, then vblank idle cycles (VBMIN unless given)."""
        if config is not None:
            self.config = config
        height, width = np.shape(left)
        for row in range(height):
            self.feed_line(left[row], right[row], sof=row == 0, eof=row == height - 1,
                           blank=0 if row == 0 else blank)
        self.idle(vbmin(width) if vblank is None else vblank)

    def take_frames(self):
        frames, self.frames = self.frames, []
        return frames

    # Framing

    def _raise(self, flags):
        self.pending_flags |= flags
        self.sticky_flags |= flags

    def _start_frame(self):
        self.config.check()
        self.frame = _Frame(copy.deepcopy(self.config), self.cycle)
        self.state = LINE

    def _check_blank(self):
        gap = self.cycle - self.frame.last_eol_cycle - 1
        if gap < HBMIN:
            self.violations.append(f"cycle {self.cycle}: {gap} idle cycles before line "
                                   f"{self.frame.line + 1}, HBMIN is {HBMIN}")

    def _pixel(self, left, right, sof, sol, eol, eof):
        if self.state == FLUSH:
            if sof:
                self._raise(EARLY_SOF)
            return

        flags = 0
        first = False
        if self.state == IDLE:
            if not (sof and sol):
                return
            self._start_frame()
            first = True
        elif self.state == GAP:
            if sol:
                self._check_blank()
                self.frame.line += 1
                self.frame.column = 0
                self.state = LINE
                if self.frame.line >= MAX_HEIGHT:
                    flags |= BAD_FRAME
            else:
                flags |= MISSING_SOL
        else:
            self.frame.column += 1
            if sol:
                flags |= MISSING_EOL

        if sof and not first:
            flags |= BAD_FRAME
        if eof and not eol:
            flags |= BAD_FRAME

        # check the column against the line length
        frame = self.frame
        if self.state == LINE:
            limit = MAX_WIDTH if frame.line == 0 else frame.width
            if frame.column >= limit:
                flags |= LONG_LINE
            else:
                frame.current_left.append(left)
                frame.current_right.append(right)
            if eol and frame.line == 0 and frame.column + 1 < MIN_WIDTH:
                flags |= BAD_FRAME
            if eol and frame.line > 0 and frame.column < frame.width - 1:
                flags |= SHORT_LINE

        if flags:
            self._abort(flags)
        elif eol:
            if frame.line == 0:
                frame.width = frame.column + 1
            self._end_line(eof)

    def _take_line(self, left, right, eof, length):
        self.frame.current_left = left
        self.frame.current_right = right
        self.frame.column = length - 1
        self.cycle += length - 1
        self._end_line(eof)
        self.cycle += 1

    def _end_line(self, eof):
        frame = self.frame
        frame.left_rows.append(np.asarray(frame.current_left, dtype=np.uint8))
        frame.right_rows.append(np.asarray(frame.current_right, dtype=np.uint8))
        frame.current_left = []
        frame.current_right = []
        frame.last_eol_cycle = self.cycle
        if eof:
            frame.ready_cycle = self.cycle + vbmin(frame.width) + 1
            self.state = FLUSH
        else:
            self.state = GAP

    def _close_flush(self):
        if self.state == FLUSH and self.cycle >= self.frame.ready_cycle:
            self._end_frame(aborted=False, end_cycle=self.frame.ready_cycle)

    def _abort(self, flags):
        self._raise(flags)
        self._end_frame(aborted=True, end_cycle=self.cycle)

    def _end_frame(self, aborted, end_cycle):
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        flags = self.pending_flags
        self.pending_flags = 0
        if flags:
            self.error_frames = (self.error_frames + 1) & 0xFFFF
        self.frames.append(FrameRecord(self, self.frame, self.frame_count, flags, aborted, end_cycle))
        self.frame = None
        self.state = IDLE
