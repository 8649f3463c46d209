import math
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flc_model as flc  # noqa: E402
from flc_model import FlcModel, Settings  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# STREAM BUILDER

class Stream:
    def __init__(self, length):
        self.valid = np.zeros(length, dtype=bool)
        self.sof = np.zeros(length, dtype=bool)
        self.sol = np.zeros(length, dtype=bool)
        self.data = np.zeros(length, dtype=np.int64)

    def line(self, cycle, pairs, sof=False, values=None):
        if values is None:
            values = np.full(pairs, 0x3E8_3E8)
        self.valid[cycle:cycle + pairs] = True
        self.data[cycle:cycle + pairs] = values[:pairs]
        self.sol[cycle] = True
        self.sof[cycle] = sof

    def run(self, settings, harmonics=2, **options):
        model = FlcModel(harmonics, settings, **options)
        model.run_stream(self.valid, self.sof, self.sol, self.data)
        return model


def frame_lines(stream, start, rows, pairs=512, period=528, values=None):
    sols = [start + row * period for row in range(rows)]
    for row, cycle in enumerate(sols):
        stream.line(cycle, pairs, row == 0, None if values is None else values(row, cycle))
    return sols


def good_stream(frames=3, rows=4, period=528, pairs=512):
    stream = Stream(600 + frames * (rows + 2) * period + 1000)
    starts = []
    start = 600
    for _ in range(frames):
        sols = frame_lines(stream, start, rows, pairs, period)
        starts.append(sols[0])
        start = sols[-1] + 3 * period
    return stream, starts


BASE = [(0, Settings(width=32, avg=3, restart=1))]


# SINE TABLE

@test
def sine_table_matches_formula():
    quarter = flc.quarter_wave()
    for i in range(257):
        exact = 16384 * math.sin(2 * math.pi * i / 1024)
        assert quarter[i] == math.floor(exact + 0.5), i
        fraction = exact - math.floor(exact)
        assert abs(fraction - 0.5) > 1e-6 or i == 0, f"entry {i} too close to a rounding tie"
    table = flc.SIN
    assert table[0] == 0 and table[256] == 16384 and table[512] == 0 and table[768] == -16384
    for i in range(1024):
        assert table[i] == round(16384 * math.sin(2 * math.pi * i / 1024)), i
        assert table[(i + 512) % 1024] == -table[i]
    assert flc.sin_cos(0, 1) == (0, 16384)
    assert flc.sin_cos(1 << 30, 1) == (16384, 0)
    assert flc.table_index(0xFFFFFFFF, 3) == ((3 * 0xFFFFFFFF) % (1 << 32)) >> 22
    assert flc.sin_cos(0x40000000, 2) == (0, -16384)


# DIVIDER AND RECIPROCAL

@test
def divider_edges():
    level = 32 << 12
    cases = {0: 0, level: 16384, -level: -16384, 2 * level: 32767, -2 * level: -32767,
             2 * level - 1: (((2 * level - 1) << 14) // level), 5 * level: 32767, 1: 0}
    for n, expected in cases.items():
        assert int(flc.normalized_error(n, level)) == expected, (n, expected)
    assert int(flc.normalized_error(2 * level - 1, level)) == 32767
    rng = np.random.default_rng(3)
    levels = rng.integers(1 << 17, 1 << 26, 5000)
    ns = rng.integers(-(1 << 26), 1 << 26, 5000)
    got = flc.normalized_error(ns, levels)
    for n, lv, e in zip(ns.tolist(), levels.tolist(), got.tolist()):
        if abs(n) >= 2 * lv:
            assert e == (32767 if n > 0 else -32767)
        else:
            assert e == int(math.copysign(math.floor(Fraction(abs(n) << 14, lv)), n)) or (n == 0 and e == 0)
    assert np.array_equal(flc.normalized_error(-ns, levels), -got)


@test
def reciprocal_edges():
    cases = {-70000: 32767, 0: 32767, 32768: 32767, 32769: 32767, 65536: 16384,
             98304: 10922, 131071: 8192, 131072: 8192, 200000: 8192}
    for d, expected in cases.items():
        assert int(flc.reciprocal(d)) == expected, (d, int(flc.reciprocal(d)))
    d = np.arange(32769, 131072)
    assert np.array_equal(flc.reciprocal(d), (1 << 30) // d)


# CORDIC

@test
def cordic_against_atan2():
    rng = np.random.default_rng(4)
    worst_small = worst_large = 0.0
    for _ in range(20000):
        angle = rng.uniform(0, 2 * math.pi)
        large = rng.random() < 0.5
        size = rng.uniform(2 ** 26, 2 ** 36) if large else rng.uniform(2 ** 21, 2 ** 23)
        c, s = math.cos(angle), math.sin(angle)
        si, sq = int(size * c / (abs(c) + abs(s))), int(size * s / (abs(c) + abs(s)))
        if abs(si) + abs(sq) < 2 ** 21:
            continue
        ref = math.atan2(sq, si) / (2 * math.pi) * 65536
        miss = abs((flc.cordic_angle(si, sq) - ref + 32768) % 65536 - 32768)
        if large:
            worst_large = max(worst_large, miss)
        else:
            worst_small = max(worst_small, miss)
    assert worst_large <= 5, worst_large
    assert worst_small <= 12, worst_small
    assert flc.cordic_angle(1 << 30, 0) in (65535, 0, 1)
    assert abs(flc.cordic_angle(-(1 << 30), 0) - 32768) <= 1
    assert abs(flc.cordic_angle(0, 1 << 30) - 16384) <= 2
    assert abs(flc.cordic_angle(0, -(1 << 30)) - 49152) <= 2
    assert flc.CORDIC_ANGLES[:3] == [8192, 4836, 2555]


# SMOOTHER

@test
def smoother_edges():
    ramp = np.arange(32)
    smooth = flc.smooth(ramp)
    assert smooth[0] == (1 + 0 + 1) >> 2
    assert smooth[31] == (30 + 62 + 30) >> 2
    assert np.array_equal(smooth[1:31], ramp[1:31])
    impulse = np.zeros(32, dtype=np.int64)
    impulse[0] = 1000
    smooth = flc.smooth(impulse)
    assert smooth[0] == 500 and smooth[1] == 250 and smooth[2] == 0
    impulse = np.zeros(32, dtype=np.int64)
    impulse[31] = -1000
    smooth = flc.smooth(impulse)
    assert smooth[31] == -500 and smooth[30] == -250
    assert np.array_equal(flc.smooth(np.full(32, -1)), np.full(32, -1))
    assert np.array_equal(flc.smooth(np.full(32, -3)), np.full(32, -3))
    two = np.vstack([ramp, -ramp])
    assert np.array_equal(flc.smooth(two)[1], flc.smooth(-ramp))


# INTERPOLATION

@test
def interpolation_end_points():
    rng = np.random.default_rng(5)
    for width in range(32, 66, 2):
        for pixels in (1024, 32 * width, 2048):
            if 32 * width > pixels:
                continue
            h = rng.integers(8192, 32768, 32)
            gains = flc.row_gains(h, width, pixels)
            x = np.arange(pixels)
            assert np.all(gains[x < width // 2] == h[0])
            assert np.all(gains[x >= 63 * width // 2] == h[31])
            assert gains[width // 2 - 1] == h[0] and gains[63 * width // 2 - 1] != h[31] or h[30] == h[31]
            for zone in range(31):
                first = width * zone + width // 2
                span = gains[first:first + width]
                low, high = sorted((h[zone], h[zone + 1]))
                assert span.min() >= low and span.max() <= high, (width, zone)
                steps = np.diff(span)
                assert np.all(steps >= 0) or np.all(steps <= 0)
                assert abs(int(span[0]) - int(h[zone])) <= abs(int(h[zone + 1]) - int(h[zone])) // width + 1
                assert abs(int(span[-1]) - int(h[zone + 1])) <= abs(int(h[zone + 1]) - int(h[zone])) // width + 1
            _, weight, _, _ = flc.interpolation_table(width, pixels)
            assert weight.max() < 65536
    flat = np.full(32, 20000)
    assert np.all(flc.row_gains(flat, 58, 1920) == 20000)


@test
def unit_gain_exact():
    pixels = np.arange(4096)
    assert np.array_equal(flc.correct_pixels(pixels, np.full(4096, 16384)), pixels)
    assert flc.correct_pixels(np.array([4095]), np.array([32767]))[0] == 4095
    assert flc.correct_pixels(np.array([2]), np.array([8192]))[0] == 1
    assert np.array_equal(flc.row_nodes(np.full(32, 16384), np.full(32, 16384), False), np.full(32, 16384))
    assert flc.row_nodes(np.array([10000]), np.array([20000]), False)[0] == (10000 + 60000 + 2) >> 2


@test
def flat_field_passes_unchanged():
    rng = np.random.default_rng(6)
    columns = np.repeat(rng.integers(0, 4096, 32), 16)
    other = rng.integers(0, 4096, (8, 512))

    def values(row, cycle):
        green_odd = row & 1
        even = other[row] if green_odd else columns
        odd = columns if green_odd else other[row]
        return even | (odd << 12)

    stream = Stream(600 + 3 * 10 * 528 + 1000)
    start = 600
    inputs = []
    for _ in range(3):
        sols = frame_lines(stream, start, 8, values=values)
        inputs += [values(row, 0) for row in range(8)]
        start = sols[-1] + 3 * 528
    model = stream.run(BASE)
    assert not model.errors and len(model.rows_out) == 24
    for row, expected in zip(model.rows_out, inputs):
        assert np.array_equal(row.pairs, expected), (row.frame, row.row)
    assert model.coverage["error at limit"] == 0


# STREAM CONTRACT

def expect_error(stream, rule, settings=BASE, cycle=None):
    model = stream.run(settings)
    assert model.errors, f"no error for {rule}"
    assert model.errors[0][1] == rule, (model.errors, rule)
    if cycle is not None:
        assert model.errors[0][0] == cycle, (model.errors, cycle)
    assert any(status.error for status in model.statuses)
    return model


@test
def good_stream_has_no_error():
    stream, starts = good_stream()
    model = stream.run(BASE)
    assert not model.errors
    assert [frame.end for frame in model.frames] == ["normal"] * 3
    assert len(model.runs) == 3 and len(model.rows_out) == 12
    rows = [(row.frame, row.row, row.start) for row in model.rows_out]
    first = starts[0]
    assert rows[0] == (0, 0, first + 2 * 528 + 4)
    assert rows[2] == (0, 2, first + 3 * 528 + 528 + 4)
    assert rows[3] == (0, 3, first + 3 * 528 + 2 * 528 + 4)


@test
def error_sol_inside_line():
    stream, starts = good_stream()
    stream.sol[starts[1] + 528 + 100] = True
    model = expect_error(stream, "line start", cycle=starts[1] + 528 + 100)
    assert model.frames[1].end == "error"
    assert [run.frame for run in model.runs] == [0, 2]


@test
def error_pair_outside_line():
    stream, starts = good_stream()
    stream.valid[starts[1] + 528 + 520] = True
    expect_error(stream, "line start", cycle=starts[1] + 528 + 520)


@test
def error_pair_after_frame_end():
    stream, starts = good_stream()
    stream.valid[starts[1] + 3 * 528 + 1000] = True
    model = expect_error(stream, "line start", cycle=starts[1] + 3 * 528 + 1000)
    assert model.frames[1].end == "normal" and len(model.runs) == 3


@test
def error_first_line_short():
    stream, starts = good_stream()
    stream.valid[starts[1] + 500:starts[1] + 512] = False
    for row in range(1, 4):
        stream.valid[starts[1] + row * 528 + 500:starts[1] + row * 528 + 512] = False
    expect_error(stream, "line length", cycle=starts[1] + 500)


@test
def error_first_line_long():
    stream = Stream(20000)
    for row in range(4):
        stream.line(600 + row * 1100, 1030, row == 0)
    expect_error(stream, "line length", cycle=600 + 1024)


@test
def error_zones_wider_than_line():
    stream = Stream(20000)
    for row in range(4):
        stream.line(600 + row * 1100, 1000, row == 0)
    ok = stream.run([(0, Settings(width=62, restart=1))])
    assert not ok.errors
    expect_error(stream, "line length", [(0, Settings(width=64, restart=1))], cycle=1600)


@test
def error_later_line_short():
    stream, starts = good_stream()
    stream.valid[starts[0] + 2 * 528 + 300:starts[0] + 2 * 528 + 512] = False
    model = expect_error(stream, "line length", cycle=starts[0] + 2 * 528 + 300)
    assert model.frames[0].end == "error"
    assert [row.row for row in model.rows_out if row.frame == 0] == [0]


@test
def error_later_line_long():
    stream, starts = good_stream()
    stream.valid[starts[0] + 528 + 512:starts[0] + 528 + 515] = True
    expect_error(stream, "line length", cycle=starts[0] + 528 + 512)


@test
def error_blanking():
    stream = Stream(20000)
    for row in range(4):
        stream.line(600 + row * 527, 512, row == 0)
    expect_error(stream, "blanking", cycle=600 + 527)
    stream = Stream(20000)
    for row in range(4):
        stream.line(600 + row * 528, 512, row == 0)
    assert not stream.run(BASE).errors


@test
def error_period():
    stream = Stream(20000)
    cycle = 600
    for row, period in enumerate([545, 545, 542, 542]):
        stream.line(cycle, 512, row == 0)
        cycle += period
    expect_error(stream, "period", cycle=600 + 545 + 545 + 542)
    stream = Stream(20000)
    cycle = 600
    for row, period in enumerate([540, 542, 544, 542]):
        stream.line(cycle, 512, row == 0)
        cycle += period
    assert not stream.run(BASE).errors


@test
def late_line_ends_frame():
    # A period longer by three puts the sol on the end-of-frame decision cycle.
    stream = Stream(20000)
    cycle = 600
    for row, period in enumerate([540, 542, 545, 545]):
        stream.line(cycle, 512, row == 0)
        cycle += period
    model = expect_error(stream, "frame end", cycle=600 + 540 + 542 + 545)
    assert model.frames[0].end == "normal" and len(model.frames[0].sols) == 3


@test
def error_odd_lines():
    stream = Stream(20000)
    sols = frame_lines(stream, 600, 3)
    frame_lines(stream, sols[-1] + 3 * 528, 4)
    model = expect_error(stream, "frame end", cycle=sols[-1] + 3 * 528)
    assert model.frames[0].end == "normal" and len(model.frames) == 1


@test
def error_sof_too_early():
    stream = Stream(30000)
    sols = frame_lines(stream, 600, 4)
    early = sols[-1] + 3 * 528 - 1
    sols = frame_lines(stream, early, 4)
    frame_lines(stream, sols[-1] + 3 * 528, 4)
    model = expect_error(stream, "frame end", cycle=early)
    assert len(model.frames) == 2 and model.frames[1].sof == sols[-1] + 3 * 528


@test
def error_sol_after_frame_end():
    stream = Stream(20000)
    sols = frame_lines(stream, 600, 4)
    stream.line(sols[-1] + 528 + 3, 512)
    model = expect_error(stream, "frame end", cycle=sols[-1] + 528 + 3)
    assert model.frames[0].end == "normal" and len(model.runs) == 1
    stream = Stream(20000)
    sols = frame_lines(stream, 600, 4)
    stream.line(sols[-1] + 528 + 2, 512)
    model = stream.run(BASE)
    assert not model.errors and model.rows_in[-1][1] == 4


@test
def sof_after_error_skips_frame_end_rules():
    stream = Stream(30000)
    sols = frame_lines(stream, 600, 4)
    stream.sol[sols[1] + 10] = True
    frame_lines(stream, sols[-1] + 600, 4)
    model = stream.run(BASE)
    assert model.errors[0][1] == "line start"
    assert len(model.frames) == 2 and model.frames[1].end == "normal"


@test
def sof_waits_for_last_row():
    # A sof after a frame-end error is refused until row H-1 has started.
    for offset, accepted in ((4, False), (5, True)):
        stream = Stream(20000)
        sols = frame_lines(stream, 600, 2, period=600, values=lambda row, cycle: np.arange(512) + 1000 * row)
        stream.line(sols[-1] + 600 + 3, 1)
        frame_lines(stream, sols[-1] + 2 * 600 + offset, 2, period=600)
        model = expect_error(stream, "frame end", cycle=sols[-1] + 603)
        assert len(model.frames) == 1 + accepted, offset
        rows = [(row.frame, row.row, row.start) for row in model.rows_out]
        assert rows[:2] == [(0, 0, sols[-1] + 600 + 4), (0, 1, sols[-1] + 1200 + 4)]
        assert np.array_equal(model.rows_out[1].pairs, np.arange(512) + 1000)
        assert len(rows) == 2 + 2 * accepted


@test
def frame_over_2048_lines():
    stream = Stream(600 + 2052 * 528)
    sols = frame_lines(stream, 600, 2050)
    model = stream.run([(0, Settings(width=32, bypass=1, restart=1))])
    assert not model.errors and model.frames[0].end == "normal"
    starts = [row.start for row in model.rows_out]
    assert [row.row for row in model.rows_out] == list(range(2050))
    assert starts[:2048] == [cycle + 4 for cycle in sols[2:]]
    assert starts[2048:] == [sols[-1] + 528 + 4, sols[-1] + 2 * 528 + 4]
    flags = model.output_pairs() >> 25
    assert flags[0] == 1 and not flags[1:].any()
    assert len(model.runs) == 1


# RESTART RULES

@test
def first_word_restarts():
    stream, starts = good_stream()
    model = stream.run([(0, Settings(width=32, init_freq=20000, restart=0))])
    assert [frame.restart for frame in model.frames] == [True, False, False]
    assert model.frames[0].nco_word == 20000
    assert model.runs[0].ignored and model.runs[0].freq == 20000


@test
def two_restarts_apply_once_with_newest():
    stream, starts = good_stream(frames=4)
    settings = [(0, Settings(width=32, init_freq=10000, restart=1)),
                (starts[1] + 100, Settings(width=32, init_freq=20000, restart=1)),
                (starts[1] + 140, Settings(width=32, init_freq=30000, restart=1)),
                (starts[2] + 100, Settings(width=32, init_freq=30000, restart=1, kp=100)),
                (starts[2] + 900, Settings(width=32, init_freq=30000, kp=200, ki=300))]
    model = stream.run(settings)
    assert [frame.restart for frame in model.frames] == [True, False, True, True]
    assert [frame.nco_word for frame in model.frames][2:] == [30000, 30000]
    assert (model.frames[3].settings.kp, model.frames[3].settings.ki) == (200, 300)
    assert model.statuses[2].freq == 30000


@test
def settings_wait_for_next_sof():
    stream, starts = good_stream()
    settings = BASE + [(starts[1] - 300, Settings(width=32, bypass=1))]
    model = stream.run(settings)
    assert [frame.settings.bypass for frame in model.frames] == [0, 1, 1]
    try:
        stream.run(BASE + [(starts[1] - 299, Settings(width=32, bypass=1))])
    except flc.StreamTimingError:
        pass
    else:
        raise AssertionError("commit inside the handshake window not refused")


@test
def width_change_walks_and_ignores_run():
    stream = Stream(40000)
    start = 600
    starts = []
    for _ in range(3):
        sols = frame_lines(stream, start, 4, pairs=640, period=660)
        starts.append(sols[0])
        start = sols[-1] + 3 * 660
    settings = [(0, Settings(width=32, restart=1)), (starts[1] + 1000, Settings(width=40))]
    model = stream.run(settings)
    assert not model.errors
    assert [frame.walk for frame in model.frames] == [True, False, True]
    assert [frame.restart for frame in model.frames] == [True, False, False]
    assert [run.ignored for run in model.runs] == [True, False, True]


# NCO AND TRACKER

@test
def row_phase_follows_accumulator():
    stream, starts = good_stream(frames=2, rows=6)
    model = stream.run([(0, Settings(width=32, init_freq=12345, restart=1))])
    first, second = model.frames
    assert first.psi == [(12345 * (s - first.sof)) % (1 << 32) for s in first.sols[0::2]]
    assert second.nco_word == model.runs[0].freq
    base = (12345 * (second.sof - first.sof)) % (1 << 32)
    assert second.psi == [(base + second.nco_word * (s - second.sof)) % (1 << 32) for s in second.sols[0::2]]


@test
def tracker_loop_arithmetic():
    model = FlcModel(1, BASE)
    model.frame = flc.Frame(0, 600, Settings(width=32, kp=300, ki=200), False, False, 30000)
    model.integ, model.f_next, model.valid, model.theta_prev = 30000 << 8, 30000, True, 3000
    model.pair_sums = (1 << 30, 0, 32)
    model._tracker(5000)
    run = model.runs[-1]
    assert run.present and run.theta in (65535, 0, 1)
    err = flc.signed16(-(run.theta - 3000))
    integ = (30000 << 8) + err * 200
    assert run.err == err and model.integ == integ
    assert run.freq == (integ + err * 300) >> 8 and model.count == 0

    for step in range(4):
        model.pair_sums = (1 << 30, 0, 32)
        model._tracker(6000 + step)
    assert [r.lock for r in model.runs[-4:]] == [0, 0, 0, 1]

    model.pair_sums = ((32 << 21) // 2 - 1, (32 << 21) // 2 - 1, 32)
    model._tracker(7000)
    assert not model.runs[-1].present and model.lock == 0 and model.count == 0
    frozen = model.f_next

    for integ, offset, limit in ((57000, 5000, 57266), (6000, -5000, 5154)):
        model.theta_prev, model.valid, model.integ = 16384 + offset, True, integ << 8
        model.pair_sums = (0, 1 << 30, 32)
        model._tracker(8000)
        run = model.runs[-1]
        assert abs(run.err - offset) <= 2, run.err
        assert model.integ == limit << 8 and run.freq == limit and model.count == 0 and run.lock == 0


@test
def pair_zero_uses_own_nodes():
    stream, starts = good_stream(frames=2, rows=6)
    rng = np.random.default_rng(7)
    pictures = rng.integers(200, 3000, (12, 512)) | (rng.integers(200, 3000, (12, 512)) << 12)
    stream.data[stream.valid] = 0
    for frame, start in enumerate(starts):
        for row in range(6):
            cycle = start + row * 528
            stream.data[cycle:cycle + 512] = pictures[frame * 6 + row]
    seen = {}
    model = FlcModel(2, [(0, Settings(width=32, avg=0, restart=1))])
    model.on_row = lambda record, data, h: seen.setdefault((record.frame, record.row), (h, model.nodes.copy()))
    model.run_stream(stream.valid, stream.sof, stream.sol, stream.data)
    assert not model.frames[1].walk
    h_first, store = seen[(1, 0)]
    assert not np.all(h_first == flc.UNIT_GAIN)
    assert np.array_equal(h_first, store[0])
    assert np.array_equal(h_first, seen[(1, 1)][0])
    assert not np.array_equal(h_first, flc.row_nodes(store[2], store[0], False))
    assert not np.array_equal(seen[(1, 2)][0], seen[(1, 3)][0])


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            print(f"pass {function.__name__}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
