import argparse
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db


# A check that cannot run exits 2, so that 1 always means markers were found
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


DECK = Path(__file__).with_name("gds_antenna.drc")
PROBE_LAYER = 250
PROBE_HALF = 0.005

# This measure reads up to 2% below the ratios that the customer's layout
# report gave for the same nets (record R49), so a ratio is listed from 98% of
# its limit on
MARGIN = 0.98


def parse_args():
    parser = argparse.ArgumentParser(
        description="Partial antenna ratios of each metal on a streamed layout, macros' metal and gates included.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--probes", type=Path, required=True, help="written by scripts/antenna_probes.py")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=12, help="nets printed, the worst first")
    parser.add_argument("--margin", type=float, default=MARGIN,
                        help="share of each limit above which a ratio is listed (default %(default)s)")
    return parser.parse_args()


def read_probes(path):
    probes = []
    for line in path.read_text().splitlines():
        kind, layer, x, y, inst, pin, net = line.split()
        probes.append((kind, int(layer), float(x), float(y), inst, pin, net))
    if not probes:
        fail(f"gds_antenna: {path} has no probes")
    return probes


def write_probed(args, probes):
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f"gds_antenna: {args.gds} has no cell {args.top}")
    for _, layer, x, y, *_ in probes:
        box = db.DBox(x - PROBE_HALF, y - PROBE_HALF, x + PROBE_HALF, y + PROBE_HALF)
        top.shapes(layout.layer(PROBE_LAYER, layer)).insert(box)
    probed = args.work / "probed.gds"
    layout.write(str(probed))
    return probed


def main():
    args = parse_args()
    for path in (args.gds, args.probes):
        if not path.exists():
            fail(f"gds_antenna: {path} is missing")
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    probes = read_probes(args.probes)
    probed = write_probed(args, probes)

    report = args.work / "antenna.txt"
    report.unlink(missing_ok=True)
    log = args.work / "deck.log"
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={probed}", "-rd", f"top_cell={args.top}",
               "-rd", f"report={report}", "-rd", f"thr={args.threads}", "-rd", f"margin={args.margin}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = report.read_text().splitlines() if report.exists() else []
    if not 0 < args.margin <= 1:
        fail(f"gds_antenna: margin {args.margin} is not a share of the limit")
    if status != 0 or not lines or lines[-1] != "done":
        fail(f"gds_antenna: the deck did not finish (exit {status}), see {log}")

    # NAMES
    # A marker is a probe of a net over the limit: the net is named by its
    # probes, each of which sits on one input pin
    # The deck reads the probes back snapped to the layout's grid, so each
    # marker takes the probe nearest to it, within a probe's width
    where = defaultdict(list)
    for probe in probes:
        where[(round(probe[2] * 100), round(probe[3] * 100))].append(probe)

    def nearest(x, y):
        key = (round(x * 100), round(y * 100))
        candidates = [probe for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                      for probe in where.get((key[0] + dx, key[1] + dy), [])]
        candidates = [probe for probe in candidates
                      if abs(probe[2] - x) <= 2 * PROBE_HALF and abs(probe[3] - y) <= 2 * PROBE_HALF]
        return min(candidates, key=lambda probe: abs(probe[2] - x) + abs(probe[3] - y)) if candidates else None

    worst = {}
    pins = defaultdict(list)
    for line in lines[:-1]:
        layer, x, y, ratio, limit, gate, diffusion = line.split()
        probe = nearest(float(x), float(y))
        if probe is None:
            fail(f"gds_antenna: a marker at ({x}, {y}) matches no probe")
        kind, _, _, _, inst, pin, net = probe
        key = (net, layer)
        pins[key].append(f"{inst}/{pin}")
        entry = (float(ratio), float(limit), float(gate), float(diffusion))
        if key not in worst or entry[0] / entry[1] > worst[key][0] / worst[key][1]:
            worst[key] = entry

    nets = sorted({net for net, _ in worst})
    print(f"gds_antenna: {len(probes)} input pins probed, {len(nets)} nets over {args.margin:.0%} of the limit "
          f"on some metal")
    ranked = sorted(worst.items(), key=lambda item: -item[1][0] / item[1][1])
    shown = set()
    for (net, layer), (ratio, limit, gate, diffusion) in ranked:
        if net in shown or len(shown) >= args.list:
            continue
        shown.add(net)
        print(f"  {sorted(pins[(net, layer)])[0]} (net {net}): {ratio:.0f} on {layer}, against {limit:.0f}"
              f" ({ratio / limit:.1%})"
              f"  (gate {gate:.3f} um2, diffusion {diffusion:.3f} um2, {len(pins[(net, layer)])} pins)")
    with open(args.work / "antenna_nets.txt", "w") as out:
        for (net, layer), (ratio, limit, gate, diffusion) in ranked:
            out.write(f"{net} {layer} {ratio:.1f} {limit:.1f} {gate:.4f} {diffusion:.4f} {' '.join(sorted(pins[(net, layer)]))}\n")
    sys.exit(1 if nets else 0)


if __name__ == "__main__":
    main()
