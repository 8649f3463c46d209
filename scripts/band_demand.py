#!/usr/bin/env python3
"""Horizontal routing demand in the south band of a flc database.

For each net with a pin in the south band (below the lower macro row), the
span that it needs along the band is taken from its pins there and, where it
also has a pin above the lower macro row, the middle of the gap nearest to
those pins. The script prints, every 50 um along the band, how many such spans
cover that point, and the largest count, beside the band's horizontal tracks
on met1 and met3. It is a placement estimate with no detour, for judging
fences and band heights before global routing; it is not a check.

Usage: scripts/band_demand.py BUILD/flc/cts.odb
"""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BIN_UM = 10
SKIP = ("diode", "fill", "decap", "tap")
TRACKS = {"met1": 0.34, "met3": 0.68}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = os.path.abspath(sys.argv[1])
    os.environ.setdefault("BUILD_DIR", os.path.dirname(path))
    os.environ.setdefault("NUM_THREADS", "1")
    os.chdir(ROOT)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString("source flow/setup.tcl")
    design.evalTclString(f"read_stage {{{path}}}")
    block = openroad.get_db_block()
    if block is None:
        sys.exit(f"band_demand: no block in {path}")
    dbu = block.getDbUnitsPerMicron()

    core = block.getCoreArea()
    macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    if not macros:
        sys.exit("band_demand: no macros")
    # Lower macro row: the macros with the lowest top edge below the middle
    mid_y = (core.yMin() + core.yMax()) / 2
    lower = [b for b in macros if b.yMax() < mid_y]
    band_top = min(b.yMin() for b in lower if b.yMin() > core.yMin() + 1000)
    row_top = max(b.yMax() for b in lower)
    xs = sorted((b.xMin(), b.xMax()) for b in lower)
    gaps = [(core.xMin(), xs[0][0])]
    gaps += [(a[1], b[0]) for a, b in zip(xs, xs[1:])]
    gaps.append((xs[-1][1], core.xMax()))
    gaps = [g for g in gaps if g[1] > g[0]]

    def nearest_gap(x):
        return min(gaps, key=lambda g: 0 if g[0] <= x <= g[1] else min(abs(x - g[0]), abs(x - g[1])))

    demand = {}
    nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if any(word in master.getName() for word in SKIP):
                continue
            box = iterm.getBBox() if master.isBlock() else inst.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        south = [x for x, y in points if y < band_top + 1000]
        if not south:
            continue
        nets += 1
        span = list(south)
        if any(y > row_top for x, y in points):
            gap = nearest_gap(sum(south) / len(south))
            span.append((gap[0] + gap[1]) / 2)
        for b in range(int(min(span) / dbu // BIN_UM), int(max(span) / dbu // BIN_UM) + 1):
            demand[b] = demand.get(b, 0) + 1

    height = (band_top - core.yMin()) / dbu
    tracks = sum(int(height / pitch) for pitch in TRACKS.values())
    print(f"BAND south band {height:.2f} um high, {nets} nets with a pin in it, "
          f"{tracks} horizontal tracks on met1 and met3 before adjustment")
    step = 50 // BIN_UM
    print("BAND nets spanning each point: " + " ".join(
        f"{b * BIN_UM}:{demand[b]}" for b in sorted(demand) if b % step == 0))
    worst = max(demand, key=demand.get)
    print(f"BAND most {demand[worst]} nets at x {worst * BIN_UM} um")


main()
