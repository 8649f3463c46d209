import functools
import math
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

PIX_CLK_HZ = 75_000_000
ZONES = 32
FREQ_MIN = 5154
FREQ_MAX = 57266
UNIT_GAIN = 16384
WALK_CYCLES = 256

# A settings word is modelled as taking effect for every sof at least this many
# cycles after its commit. A sof closer than that to a commit is refused, because
# the real handshake time lies somewhere inside the window.
HANDSHAKE_CYCLES = 300

# The reset word and the walk after reset are both done by this cycle.
FIRST_SOF_CYCLE = 300

RULES = ("line start", "line length", "blanking", "period", "frame end")


class StreamTimingError(Exception):
    pass


@dataclass(frozen=True)
class Settings:
    width: int = 60
    avg: int = 12
    kp: int = 8
    ki: int = 6
    init_freq: int = 5727
    bypass: int = 0
    green: int = 0
    restart: int = 0

    def check(self):
        if self.width % 2 or not 32 <= self.width <= 64:
            raise ValueError(f"zone width {self.width} is not a register value")
        if not 0 <= self.avg <= 15:
            raise ValueError(f"averaging shift {self.avg} out of range")
        if not (0 <= self.kp < 65536 and 0 <= self.ki < 65536):
            raise ValueError("loop gains are 16-bit")
        if not FREQ_MIN <= self.init_freq <= FREQ_MAX:
            raise ValueError(f"INIT_FREQ {self.init_freq} is not a register value")
        return self


def freq_word(hertz):
    return int(round(hertz * (1 << 32) / PIX_CLK_HZ))


def word_hertz(word):
    return word * PIX_CLK_HZ / (1 << 32)


# SINE TABLE

def quarter_wave():
    index = np.arange(257)
    return np.floor(16384 * np.sin(2 * np.pi * index / 1024) + 0.5).astype(np.int64)


def sine_table():
    quarter = quarter_wave()
    table = np.empty(1024, dtype=np.int64)
    for i in range(1024):
        if i <= 256:
            table[i] = quarter[i]
        elif i <= 512:
            table[i] = quarter[512 - i]
        elif i <= 768:
            table[i] = -quarter[i - 512]
        else:
            table[i] = -quarter[1024 - i]
    return table


SIN = sine_table()


def table_index(psi, k):
    return ((k * psi) & 0xFFFFFFFF) >> 22


def sin_cos(psi, k):
    p = table_index(psi, k)
    return int(SIN[p]), int(SIN[(p + 256) % 1024])


# DEMODULATOR ARITHMETIC

def normalized_error(n, level):
    """Signed Q1.14 quotient n / level with the 32767 limit; level must be positive."""
    n = np.asarray(n, dtype=np.int64)
    level = np.asarray(level, dtype=np.int64)
    magnitude = np.abs(n)
    quotient = np.where(magnitude >= 2 * level, 32767,
                        (magnitude << 14) // np.maximum(level, 1))
    return np.where(n < 0, -quotient, quotient)


def level_update(level, n, avg):
    return level + (np.asarray(n, dtype=np.int64) >> avg)


def phasor_update(phasor, target, avg):
    phasor = np.asarray(phasor, dtype=np.int64)
    return phasor + ((np.asarray(target, dtype=np.int64) - phasor) >> avg)


# SMOOTHER

def smooth(raw):
    raw = np.asarray(raw, dtype=np.int64)
    left = np.concatenate([raw[..., 1:2], raw[..., :-1]], axis=-1)
    right = np.concatenate([raw[..., 1:], raw[..., -2:-1]], axis=-1)
    return (left + 2 * raw + right) >> 2


# GAIN NODE

def banding(smooth_i, smooth_q, sines, cosines):
    total = np.zeros(np.shape(smooth_i)[-1], dtype=np.int64)
    for k in range(len(sines)):
        total += (smooth_i[k] >> 12) * cosines[k] + (smooth_q[k] >> 12) * sines[k]
    return total >> 13


def reciprocal(d):
    d = np.asarray(d, dtype=np.int64)
    gain = np.clip((1 << 30) // np.clip(d, 1, None), 8192, 32767)
    gain = np.where(d <= 32768, 32767, gain)
    return np.where(d >= 131072, 8192, gain)


# CORRECTION

@functools.lru_cache(maxsize=64)
def interpolation_table(width, line_pixels):
    x = np.arange(line_pixels, dtype=np.int64)
    q = 2 * x + 1 - width
    left = q < 0
    zone = np.where(left, 0, q // (2 * width))
    rho = q - 2 * width * zone
    right = zone >= 31
    scale = ((1 << 24) + width) // (2 * width)
    weight = np.where(left | right, 0, (rho * scale) >> 8)
    zone = np.where(right, 31, zone)
    for table in (zone, weight, left, right):
        table.setflags(write=False)
    return zone, weight, left, right


def row_gains(h, width, line_pixels):
    h = np.asarray(h, dtype=np.int64)
    zone, weight, left, right = interpolation_table(width, line_pixels)
    upper = np.minimum(zone + 1, 31)
    gains = h[zone] + (((h[upper] - h[zone]) * weight) >> 16)
    gains = np.where(left, h[0], gains)
    return np.where(right, h[31], gains)


def row_nodes(prev, cur, odd_row):
    cur = np.asarray(cur, dtype=np.int64)
    if odd_row:
        return cur.copy()
    return (np.asarray(prev, dtype=np.int64) + 3 * cur + 2) >> 2


def pairs_to_pixels(pairs):
    pairs = np.asarray(pairs, dtype=np.int64)
    pixels = np.empty(2 * len(pairs), dtype=np.int64)
    pixels[0::2] = pairs & 0xFFF
    pixels[1::2] = pairs >> 12
    return pixels


def pixels_to_pairs(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    return pixels[0::2] | (pixels[1::2] << 12)


def correct_pixels(pixels, gains):
    return np.minimum(4095, (np.asarray(pixels, dtype=np.int64) * gains + 8192) >> 14)


def correct_row(pairs, h, width, bypass=False):
    pairs = np.asarray(pairs, dtype=np.int64)
    if bypass:
        return pairs.copy()
    pixels = pairs_to_pixels(pairs)
    return pixels_to_pairs(correct_pixels(pixels, row_gains(h, width, len(pixels))))


# TRACKER ARITHMETIC

CORDIC_ANGLES = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
                 for i in range(14)]


def cordic_angle(sum_i, sum_q):
    x = int(sum_i) >> 8
    y = int(sum_q) >> 8
    if x < 0:
        x, y, angle = -x, -y, 32768
    else:
        angle = 0
    for i in range(14):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
        assert -(1 << 31) <= x < (1 << 31) and -(1 << 31) <= y < (1 << 31)
    return angle % 65536


def signed16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def fundamental_present(sum_i, sum_q, count):
    return count >= 1 and abs(sum_i) + abs(sum_q) >= (count << 21)


# RECORDS

@dataclass
class OutputRow:
    frame: int
    row: int
    start: int           # read start at port timing, before the fixed pipeline D
    pairs: np.ndarray


@dataclass
class Status:
    cycle: int
    lock: int
    freq: int
    error: int


@dataclass
class TrackerRun:
    cycle: int
    frame: int
    sum_i: int
    sum_q: int
    count: int
    present: bool
    theta: int
    err: int | None
    ignored: bool
    lock: int
    freq: int


@dataclass
class Frame:
    index: int
    sof: int
    settings: Settings
    restart: bool
    walk: bool
    nco_word: int
    sols: list = field(default_factory=list)
    end: str | None = None         # "normal" or "error"
    end_cycle: int | None = None
    psi: list = field(default_factory=list)


# MODEL

class FlcModel:
    def __init__(self, harmonics, settings_lines, on_row=None, keep_output=True, trace=False):
        if not 1 <= harmonics <= 3:
            raise ValueError("HARMONICS is 1 to 3")
        self.harmonics = harmonics
        self.lines = sorted(((int(c), s.check()) for c, s in settings_lines), key=lambda x: x[0])
        self.next_line = 0
        self.word = Settings()           # reset values, sent by the fabric after its reset
        self.first_word = True
        self.on_row = on_row
        self.keep_output = keep_output
        self.trace = [] if trace else None

        self.state = "idle"
        self.frame = None
        self.frames = []
        self.line_end = None             # first idle cycle after a line still to be judged
        self.line_first = False
        self.last_row_start = None       # start of row H-1 of the frame that ended last

        self.acc_base = 0
        self.acc_cycle = 0
        self.nco_word = 0

        self.integ = 0
        self.f_next = 0
        self.valid = False
        self.count = 0
        self.lock = 0
        self.theta_prev = 0
        self.ignore_run = False

        self.nodes = np.full((3, ZONES), UNIT_GAIN, dtype=np.int64)
        self._walk()

        self.rows_out = []
        self.rows_in = []
        self.statuses = []
        self.errors = []
        self.runs = []
        self.coverage = Counter()

    # STREAM FRONT END

    def run_stream(self, valid, sof, sol, data):
        valid = np.asarray(valid, dtype=bool)
        sof = np.asarray(sof, dtype=bool)
        sol = np.asarray(sol, dtype=bool)
        data = np.asarray(data, dtype=np.int64)
        length = len(valid)
        if np.any(valid & sof & ~sol):
            raise StreamTimingError("sof without sol is not modelled")

        previous = np.concatenate([[False], valid[:-1]])
        starts = np.flatnonzero(valid & (~previous | sol))
        idle = np.flatnonzero(~valid)
        position = np.searchsorted(idle, starts)
        idle_after = np.where(position < len(idle), idle[np.minimum(position, len(idle) - 1)], length)
        ends = np.minimum(idle_after, np.append(starts[1:], length))

        for start, end in zip(starts.tolist(), ends.tolist()):
            self._segment(start, data[start:end], bool(sol[start]), bool(sof[start]))
        self.finish(length)

    def push_line(self, cycle, pairs, sof=False):
        """One line of pairs starting with sol at cycle, after an idle cycle."""
        self._segment(int(cycle), np.asarray(pairs, dtype=np.int64), True, bool(sof))

    def finish(self, length):
        self._advance(length, final=True)

    def output_pairs(self):
        count = sum(len(row.pairs) for row in self.rows_out)
        words = np.empty(count, dtype=np.int64)
        flags = np.zeros(count, dtype=np.int64)
        position = 0
        for row in self.rows_out:
            words[position:position + len(row.pairs)] = row.pairs
            flags[position] = (1 << 24) | ((1 << 25) if row.row == 0 else 0)
            position += len(row.pairs)
        return words | flags

    # TIMED EVENTS

    def _advance(self, cycle, final=False):
        if self.state != "frame":
            return
        if self.line_end is not None and self.line_end < cycle:
            end = self.line_end
            self.line_end = None
            if self.line_first:
                self.line_first = False
                pairs = end - self.frame.sols[0]
                if not 512 <= pairs <= 1024 or 32 * self.frame.settings.width > 2 * pairs:
                    self._error(end, "line length")
                    return
                self.line_pairs = pairs
            else:
                self._error(end, "line length")
                return
        if self.line_end is None and self.rows >= 2:
            deadline = self.last_sol + self.period + 3
            if deadline < cycle or (deadline == cycle and not final):
                self._frame_end(deadline)

    def _segment(self, start, data, sol, sof):
        self._advance(start)

        if self.state == "idle":
            if sof and (self.last_row_start is None or start > self.last_row_start):
                self._accept_sof(start, data)
            return

        if self.state == "ended":
            if not sol:
                self._error(start, "line start")
            elif not sof:
                self._error(start, "frame end")
            elif self.rows % 2 or start - self.last_sol < 3 * self.period:
                self._error(start, "frame end")
            else:
                self._accept_sof(start, data)
            return

        if self.line_end == start or not sol:
            self._error(start, "line start")
            return
        if sof:
            self._error(start, "frame end")
            return
        period = start - self.last_sol
        if period < self.line_pairs + 16:
            self._error(start, "blanking")
            return
        if self.rows >= 2 and abs(period - self.period) > 2:
            self._error(start, "period")
            return
        self.period = period
        self._accept_line(start, data)

    def _error(self, cycle, rule):
        self.errors.append((cycle, rule))
        if self.state == "frame":
            self.frame.end = "error"
            self.frame.end_cycle = cycle
        self.state = "idle"
        self.line_end = None
        self.statuses.append(Status(cycle, self.lock, self.f_next, 1))

    # FRAME START

    def _accept_sof(self, cycle, data):
        if cycle < FIRST_SOF_CYCLE:
            raise StreamTimingError(f"sof at cycle {cycle} comes before the configuration is held")
        restart = self.first_word
        position = self.next_line
        while position < len(self.lines) and self.lines[position][0] <= cycle:
            commit, word = self.lines[position]
            if cycle - commit < HANDSHAKE_CYCLES:
                raise StreamTimingError(f"sof at {cycle} within {HANDSHAKE_CYCLES} cycles of the commit at {commit}")
            restart = restart or bool(word.restart)
            self.word = word
            position += 1
        self.next_line = position
        self.first_word = False

        previous = self.frame.settings if self.frame is not None else None
        settings = self.word
        walk = restart or previous is None or previous.width != settings.width

        acc = self._acc(cycle)
        if restart:
            acc = 0
            self.nco_word = settings.init_freq
            self.integ = settings.init_freq << 8
            self.f_next = settings.init_freq
            self.valid = False
            self.count = 0
            self.lock = 0
        else:
            self.nco_word = self.f_next
        self.acc_base = acc
        self.acc_cycle = cycle
        if walk:
            self._walk()
            self.ignore_run = True

        self.frame = Frame(len(self.frames), cycle, settings, restart, walk, self.nco_word)
        self.frames.append(self.frame)
        self.state = "frame"
        self.rows = 0
        self.pairs_done = 0
        self.pair_sums = None
        self.line_pairs = None
        self.period = None
        self.held = {}
        self._accept_line(cycle, data)

    def _walk(self):
        self.level = np.zeros(ZONES, dtype=np.int64)
        self.empty = np.ones(ZONES, dtype=bool)
        self.phasor_i = np.zeros((self.harmonics, ZONES), dtype=np.int64)
        self.phasor_q = np.zeros((self.harmonics, ZONES), dtype=np.int64)

    def _acc(self, cycle):
        return (self.acc_base + self.nco_word * (cycle - self.acc_cycle)) & 0xFFFFFFFF

    # LINES

    def _accept_line(self, cycle, data):
        frame = self.frame
        row = self.rows
        frame.sols.append(cycle)
        self.rows_in.append((frame.index, row, cycle))
        self.last_sol = cycle
        if row >= 2:
            self._emit_row(row - 2, cycle + 4)
        self.rows += 1
        length = len(data)

        if row == 0:
            if length > 1024:
                self._error(cycle + 1024, "line length")
                return
            self.held[row] = data
            self.line_end = cycle + length
            self.line_first = True
            return

        pairs = self.line_pairs
        self.held[row] = data[:pairs]
        if row % 2:
            self._pair(row // 2, min(length, pairs))
        if length > pairs:
            self._error(cycle + pairs, "line length")
        elif length < pairs:
            self.line_end = cycle + length
            self.line_first = False

    def _frame_end(self, cycle):
        frame = self.frame
        frame.end = "normal"
        frame.end_cycle = cycle
        last = self.rows
        self.last_row_start = self.last_sol + 2 * self.period + 4
        self._emit_row(last - 2, self.last_sol + self.period + 4)
        self._emit_row(last - 1, self.last_row_start)
        self.state = "ended"
        if self.pairs_done == last // 2 and self.pair_sums is not None:
            self._tracker(cycle)

    # ZONE STATISTICS, DEMODULATOR, SMOOTHER, GAIN

    def _pair(self, n, pairs_in_odd_row):
        settings = self.frame.settings
        width = settings.width
        half = width // 2
        zones = min(ZONES, pairs_in_odd_row // half)
        if zones == 0:
            return

        sums = np.zeros(ZONES, dtype=np.int64)
        for row in (2 * n, 2 * n + 1):
            pairs = np.asarray(self.held[row][:ZONES * half], dtype=np.int64)
            shift = 12 if settings.green ^ (row & 1) else 0
            green = (pairs >> shift) & 0xFFF
            count = min(len(green) // half, ZONES)
            sums[:count] += green[:count * half].reshape(count, half).sum(axis=1)

        psi = self._acc(self.frame.sols[2 * n])
        self.frame.psi.append(psi)
        sines = np.zeros(self.harmonics, dtype=np.int64)
        cosines = np.zeros(self.harmonics, dtype=np.int64)
        for k in range(self.harmonics):
            sines[k], cosines[k] = sin_cos(psi, k + 1)

        # level and normalized error
        part = slice(0, zones)
        avg = settings.avg
        scaled = sums[part] << 8
        empty = self.empty[part].copy()
        level = self.level[part]
        n_diff = scaled - level
        dark = ~empty & (level < (width << 12))
        error = np.where(empty | dark, 0, normalized_error(n_diff, level))
        unit = empty | dark
        self.level[part] = np.where(empty, scaled, level_update(level, n_diff, avg))
        self.empty[part] = False
        for k in range(self.harmonics):
            for store, table in ((self.phasor_i, cosines), (self.phasor_q, sines)):
                updated = phasor_update(store[k, part], error * table[k], avg)
                store[k, part] = np.where(empty, store[k, part], updated)

        cover = self.coverage
        cover["zone events"] += zones
        cover["empty zones"] += int(empty.sum())
        cover["dark zones"] += int(dark.sum())
        cover["error at limit"] += int((np.abs(error) == 32767).sum())
        if zones < ZONES:
            cover["partial pairs"] += 1
            return

        # pair sums for the tracker
        unit_all = unit
        self.pair_sums = (int(self.phasor_i[0].sum()), int(self.phasor_q[0].sum()), int((~unit_all).sum()))
        self.pairs_done += 1

        smooth_i = smooth(self.phasor_i)
        smooth_q = smooth(self.phasor_q)
        band = banding(smooth_i, smooth_q, sines, cosines)
        d = 65536 + band
        gain = reciprocal(d)
        nodes = np.where(unit_all, UNIT_GAIN, gain)
        self.nodes[n % 3] = nodes
        cover["gain at 32767"] += int(((d <= 32768) & ~unit_all).sum())
        cover["gain at 8192"] += int(((d >= 131072) & ~unit_all).sum())
        cover["unit nodes"] += int(unit_all.sum())
        if self.trace is not None:
            self.trace.append(dict(frame=self.frame.index, pair=n, psi=psi, sums=sums.copy(),
                                   error=error.copy(), level=self.level.copy(),
                                   phasor_i=self.phasor_i.copy(), phasor_q=self.phasor_q.copy(),
                                   unit=unit_all.copy(), banding=band.copy(), nodes=nodes.copy()))

    def _emit_row(self, row, start):
        settings = self.frame.settings
        n, odd = divmod(row, 2)
        cur = self.nodes[n % 3]
        prev = cur if n == 0 else self.nodes[(n - 1) % 3]
        h = row_nodes(prev, cur, odd)
        data = self.held.pop(row)
        pairs = correct_row(data, h, settings.width, settings.bypass)
        if not settings.bypass:
            self.coverage["pixels at 4095"] += int((pairs_to_pixels(pairs) == 4095).sum())
        record = OutputRow(self.frame.index, row, start, pairs)
        if self.keep_output:
            self.rows_out.append(record)
        if self.on_row is not None:
            self.on_row(record, data, h)

    # FREQUENCY TRACKER

    def _tracker(self, cycle):
        settings = self.frame.settings
        sum_i, sum_q, count = self.pair_sums
        present = fundamental_present(sum_i, sum_q, count)
        theta = cordic_angle(sum_i, sum_q)
        err = None
        ignored = self.ignore_run
        if ignored:
            self.ignore_run = False
            self.valid = False
        elif not present:
            self.valid = False
            self.count = 0
            self.lock = 0
        elif not self.valid:
            self.theta_prev = theta
            self.valid = True
        else:
            err = signed16(-(theta - self.theta_prev))
            self.theta_prev = theta
            self.integ = min(max(self.integ + err * settings.ki, FREQ_MIN << 8), FREQ_MAX << 8)
            self.f_next = min(max((self.integ + err * settings.kp) >> 8, FREQ_MIN), FREQ_MAX)
            self.count = min(self.count + 1, 4) if abs(err) < 1024 else 0
            self.lock = int(self.count == 4)
        self.runs.append(TrackerRun(cycle, self.frame.index, sum_i, sum_q, count, present, theta,
                                    err, ignored, self.lock, self.f_next))
        self.statuses.append(Status(cycle, self.lock, self.f_next, 0))
