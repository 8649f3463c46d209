"""Router violations binned by area.

Reads a detailed-route DRC report of OpenROAD (``-output_drc``) and counts
its markers by type, by layer and by square of the die (100 um by default),
so that a hot spot such as R16's west opening shows as one or two squares.
A report figure, not a check: it exits 2 when the report is missing or a
marker cannot be read, and 0 otherwise, whatever the count.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("report", help="route_drc.rpt or eco_drc.rpt")
parser.add_argument("--square", type=float, default=100.0, help="side of a square in um")
parser.add_argument("--top", type=int, default=10, help="squares listed")
arguments = parser.parse_args()

BBOX = re.compile(r"^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s*(\S*)\s*$")

try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    print(f"drc_bins: cannot read {arguments.report}: {error}")
    sys.exit(2)

markers = []
kind = None
for number, raw in enumerate(lines, 1):
    line = raw.strip()
    if line.startswith("violation type:"):
        if kind is not None:
            print(f"drc_bins: marker '{kind}' before line {number} has no bbox")
            sys.exit(2)
        kind = line.split(":", 1)[1].strip()
    elif line.startswith("bbox"):
        match = BBOX.match(line)
        if not match or kind is None:
            print(f"drc_bins: line {number} not understood: {line}")
            sys.exit(2)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
        markers.append((kind, match.group(5) or "-", (x0 + x1) / 2, (y0 + y1) / 2))
        kind = None
if kind is not None:
    print(f"drc_bins: the last marker '{kind}' has no bbox")
    sys.exit(2)

print(f"DRC_BINS {len(markers)} markers in {arguments.report}")
if not markers:
    sys.exit(0)
by_type = collections.Counter(marker[0] for marker in markers)
by_layer = collections.Counter(marker[1] for marker in markers)
print("DRC_BINS by type: " + ", ".join(f"{name} {count}" for name, count in by_type.most_common()))
print("DRC_BINS by layer: " + ", ".join(f"{name} {count}" for name, count in by_layer.most_common()))
side = arguments.square
squares = collections.Counter((int(x // side), int(y // side)) for _, _, x, y in markers)
print(f"DRC_BINS {len(squares)} squares of {side:g} um hold markers; the fullest:")
for (column, row), count in squares.most_common(arguments.top):
    print(f"DRC_BINS   x {column * side:7.0f} to {(column + 1) * side:7.0f}, "
          f"y {row * side:7.0f} to {(row + 1) * side:7.0f} um: {count} ({100.0 * count / len(markers):.1f}%)")
