import argparse
import os
import sys
import time
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flc_model import (PIX_CLK_HZ, FlcModel, Settings, freq_word, pairs_to_pixels,  # noqa: E402
                       pixels_to_pairs, word_hertz)
from gen_cases import read_harmonics  # noqa: E402

ROWS = 1080
PIXELS = 1920
LINES_PER_FRAME = 1125
FIRST_SOF = 600

# 1080p60 timing: 2,200 pixel clocks of 148.5 MHz a line, two pixels a cycle at
# 75 MHz, so lines alternate between 1,111 and 1,112 cycles.
HALF_CYCLES_PER_LINE = 2223


def sol_cycle(line):
    return FIRST_SOF + (line * HALF_CYCLES_PER_LINE) // 2


def make_scene(seed, contrast=1.0):
    rng = np.random.default_rng(seed)
    y = np.linspace(0, 1, ROWS)[:, None]
    x = np.linspace(0, 1, PIXELS)[None, :]
    large = 1 + 0.25 * contrast * np.sin(2 * np.pi * (1.3 * x + 0.4 * y)) * np.cos(2 * np.pi * 0.7 * y)
    blocks = np.kron(rng.uniform(1 - 0.3 * contrast, 1 + 0.3 * contrast, (27, 48)), np.ones((40, 40)))
    fine = 1 + 0.08 * rng.standard_normal((ROWS, PIXELS))
    gradient = 1 + 0.4 * contrast * (y - 0.5)
    channel = np.where((np.arange(PIXELS) + np.arange(ROWS)[:, None]) % 2, 1.0, 0.7)
    return np.clip(1400 * large * blocks * fine * gradient * channel, 0, 3500)


def flicker_gain(cycles, hertz, amplitude, second):
    if not hertz:
        return np.ones(len(cycles))
    t = np.asarray(cycles, dtype=np.float64) / PIX_CLK_HZ
    return 1 + amplitude * np.cos(2 * np.pi * hertz * t + 0.3) + second * np.cos(4 * np.pi * hertz * t + 1.1)


def banding(ratio):
    """Equivalent sine amplitude of the row-to-row variation of a gain ratio."""
    return float(np.sqrt(2) * np.std(ratio))


class Sequence:
    def __init__(self, name, plan, init_hz, seed, harmonics, amplitude, second, noise,
                 contrast=1.0, gains=None):
        self.name = name
        self.plan = plan                 # flicker frequency per frame, 0 for none
        self.init_hz = init_hz
        self.harmonics = harmonics
        self.amplitude = amplitude
        self.second = second
        self.noise = noise
        self.gains = gains or {}
        self.scene = make_scene(seed, contrast)
        self.clean_rows = self.scene.sum(axis=1)
        self.rng = np.random.default_rng(seed + 1000)
        self.input_band = {}
        self.output_band = {}
        self.rows_in = {}
        self.rows_out = {}

    def run(self):
        settings = Settings(init_freq=freq_word(self.init_hz), restart=1, **self.gains)
        model = FlcModel(self.harmonics, [(0, settings)], keep_output=False, on_row=self.collect)
        for frame, hertz in enumerate(self.plan):
            first_line = frame * LINES_PER_FRAME
            cycles = np.array([sol_cycle(first_line + row) for row in range(ROWS)])
            exposed = self.scene * flicker_gain(cycles, hertz, self.amplitude, self.second)[:, None]
            if self.noise:
                exposed = exposed + self.noise * np.sqrt(exposed) * self.rng.standard_normal(exposed.shape)
            image = np.clip(np.rint(exposed), 0, 4095).astype(np.int64)
            self.rows_in[frame] = image.sum(axis=1)
            self.rows_out[frame] = np.zeros(ROWS)
            for row in range(ROWS):
                model.push_line(cycles[row], pixels_to_pairs(image[row]), sof=row == 0)
        model.finish(sol_cycle(len(self.plan) * LINES_PER_FRAME) + 100)
        self.model = model
        for frame in range(len(self.plan)):
            self.input_band[frame] = banding(self.rows_in[frame] / self.clean_rows)
            self.output_band[frame] = banding(self.rows_out[frame] / self.clean_rows)
        return self

    def collect(self, record, data, nodes):
        self.rows_out[record.frame][record.row] = pairs_to_pixels(record.pairs).sum()

    def summary(self, settle):
        runs = self.model.runs
        locked = [run.frame for run in runs if run.lock]
        first_lock = locked[0] if locked else None
        kept = first_lock is not None and all(run.lock for run in runs if run.frame >= first_lock)
        flicker_start = next((frame for frame, hertz in enumerate(self.plan) if hertz), None)
        last = range(len(self.plan) - settle, len(self.plan))
        return dict(name=self.name, hertz=self.plan[-1], init=self.init_hz,
                    flicker_start=flicker_start, lock=first_lock, kept=kept,
                    early_lock=any(f < (flicker_start or 0) for f in locked),
                    final=word_hertz(runs[-1].freq),
                    input=np.mean([self.input_band[f] for f in last]),
                    output=np.mean([self.output_band[f] for f in last]))


def main():
    parser = argparse.ArgumentParser(description="1080p60 flicker tracking and suppression with the reference model.")
    parser.add_argument("--quick", action="store_true", help="100 and 1,000 Hz only, fewer frames")
    parser.add_argument("--frames", type=int, help="frames with flicker per sequence")
    parser.add_argument("--amplitude", type=float, default=0.10)
    parser.add_argument("--second", type=float, default=0.02, help="second harmonic amplitude")
    parser.add_argument("--noise", type=float, default=0.5, help="shot noise, sigma / sqrt(DN)")
    parser.add_argument("--offset", type=float, default=5.0, help="INIT_FREQ offset in Hz")
    parser.add_argument("--contrast", type=float, default=1.0, help="scale of the scene's structure")
    parser.add_argument("--avg", type=int, default=10, help="AVG_GAIN")
    parser.add_argument("--kp", type=int, default=8)
    parser.add_argument("--ki", type=int, default=6)
    parser.add_argument("--only", type=float, nargs="*", help="flicker frequencies to run")
    parser.add_argument("--no-dark", action="store_true", help="skip the sequence without flicker at first")
    args = parser.parse_args()

    harmonics = read_harmonics()
    frames = args.frames or (24 if args.quick else 40)
    dark_frames = 6 if args.quick else 10
    settle = 5
    frequencies = [100, 1000] if args.quick else [90, 100, 120, 300, 600, 1000]
    if args.only:
        frequencies = args.only
    options = dict(contrast=args.contrast, gains=dict(avg=args.avg, kp=args.kp, ki=args.ki))

    sequences = []
    for index, hertz in enumerate(frequencies):
        offset = args.offset if hertz < 1000 else -args.offset
        sequences.append(Sequence(f"{hertz} Hz", [hertz] * frames, hertz + offset, 100 + index,
                                  harmonics, args.amplitude, args.second, args.noise, **options))
    if not args.no_dark:
        sequences.append(Sequence("none, then 100 Hz", [0] * dark_frames + [100] * frames, 100 + args.offset,
                                  200, harmonics, args.amplitude, args.second, args.noise, **options))

    print(f"HARMONICS {harmonics}, {frames} frames with flicker, INIT_FREQ {args.offset} Hz away, "
          f"flicker {100 * args.amplitude:.0f}% with {100 * args.second:.0f}% "
          f"second harmonic, W 60, A {args.avg}, KP {args.kp}, KI {args.ki}, scene contrast {args.contrast}, "
          f"banding averaged over the last {settle} frames")
    header = f"{'sequence':>18} {'INIT Hz':>8} {'lock at':>8} {'held':>5} {'final Hz':>9} " \
             f"{'input %':>8} {'output %':>9} {'ratio':>7}"
    print(header)
    failed = False
    for sequence in sequences:
        started = time.time()
        result = sequence.run().summary(settle)
        lock = "never" if result["lock"] is None else str(result["lock"] - (result["flicker_start"] or 0))
        ratio = result["input"] / max(result["output"], 1e-9)
        print(f"{result['name']:>18} {result['init']:>8.1f} {lock:>8} {'yes' if result['kept'] else 'no':>5} "
              f"{result['final']:>9.2f} {100 * result['input']:>8.3f} {100 * result['output']:>9.3f} "
              f"{ratio:>7.1f}   ({time.time() - started:.0f} s)", flush=True)
        if result["early_lock"]:
            print(f"{'':>18} locked before the flicker started")
        failed |= result["lock"] is None or result["early_lock"]
    print("lock at: frames from the first flickering frame to the first tracker run with LOCK")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
