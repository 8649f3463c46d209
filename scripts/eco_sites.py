#!/usr/bin/env python3
"""Free placement sites of a routed flc database by band and beside each macro's pins,
and the sites that an ECO took from them."""

import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

BANDS = ("north", "middle", "south", "gaps")
PIN_REACH_UM = 20.0  # how far from a macro's signal pins a site counts as beside them
FILL = re.compile(r"__(fill|decap)_")


def is_fill(master):
    return master.isFiller() or bool(FILL.search(master.getName()))


class Floorplan:
    """Bands from the macro rows: the south and north bands lie outside the line
    macros, the middle band between their rows, and the rows within a macro row
    belong to the middle band in the phasor column and to the gaps elsewhere."""

    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        lines = [inst.getBBox() for inst in macros if "8x1024" in inst.getMaster().getName()]
        phasors = [inst.getBBox() for inst in macros if "32x256" in inst.getMaster().getName()]
        if len(lines) != 6 or len(phasors) != 2:
            raise SystemExit(f"eco_sites: expected six line and two phasor macros, found "
                             f"{len(lines)} and {len(phasors)}")
        core = block.getCoreArea()
        middle = (min(lines, key=lambda box: box.yMin()).yMax() + max(lines, key=lambda box: box.yMin()).yMin()) / 2
        lower = [box for box in lines if box.yMax() < middle]
        upper = [box for box in lines if box.yMin() > middle]
        self.band_y = (core.yMin(), min(box.yMin() for box in lower), max(box.yMax() for box in lower),
                       min(box.yMin() for box in upper), max(box.yMax() for box in upper), core.yMax())
        self.phasor_x = (min(box.xMin() for box in phasors), max(box.xMax() for box in phasors))
        self.macros = macros

    def band(self, x, y):
        south_top, lower_top, upper_bottom, north_bottom = self.band_y[1:5]
        if y < south_top:
            return "south"
        if y >= north_bottom:
            return "north"
        if lower_top <= y < upper_bottom:
            return "middle"
        if self.phasor_x[0] <= x < self.phasor_x[1]:
            return "middle"
        return "gaps"

    def pin_regions(self):
        """Each macro's signal pin shapes, grown by PIN_REACH_UM, as one box per edge."""
        reach = int(PIN_REACH_UM * self.dbu)
        regions = {}
        for macro in self.macros:
            box = macro.getBBox()
            edges = collections.defaultdict(list)
            for iterm in macro.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                    continue
                shape = iterm.getBBox()
                distances = {"west": shape.xMin() - box.xMin(), "east": box.xMax() - shape.xMax(),
                             "south": shape.yMin() - box.yMin(), "north": box.yMax() - shape.yMax()}
                edges[min(distances, key=distances.get)].append(shape)
            name = macro.getName().replace("\\", "").removesuffix(".u_macro")
            for edge, shapes in edges.items():
                x0 = min(shape.xMin() for shape in shapes)
                x1 = max(shape.xMax() for shape in shapes)
                y0 = min(shape.yMin() for shape in shapes)
                y1 = max(shape.yMax() for shape in shapes)
                if edge == "west":
                    area = (box.xMin() - reach, y0, box.xMin(), y1)
                elif edge == "east":
                    area = (box.xMax(), y0, box.xMax() + reach, y1)
                elif edge == "south":
                    area = (x0, box.yMin() - reach, x1, box.yMin())
                else:
                    area = (x0, box.yMax(), x1, box.yMax() + reach)
                regions[f"{name} {edge}"] = (area, len(shapes))
        return regions


def sites(block):
    """Every site of every row as (x, y) of its lower left corner, in database units."""
    result = []
    for row in block.getRows():
        x, y = row.getOrigin()
        step = row.getSpacing()
        result.extend((x + index * step, y) for index in range(row.getSiteCount()))
    return result


def occupied(block, keep):
    """Sites under the cells that keep() selects, as a set of (x, y)."""
    rows = {}
    for row in block.getRows():
        x, y = row.getOrigin()
        rows[y] = (x, row.getSpacing())
    taken = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not keep(inst):
            continue
        box = inst.getBBox()
        if box.yMin() not in rows:
            continue
        origin, step = rows[box.yMin()]
        first = (box.xMin() - origin) // step
        last = (box.xMax() - origin + step - 1) // step
        for index in range(first, last):
            taken.add((origin + index * step, box.yMin()))
    return taken


def blocked(block):
    """Sites under hard placement blockages, as a set of (x, y)."""
    taken = set()
    rows = []
    for row in block.getRows():
        x, y = row.getOrigin()
        rows.append((x, y, row.getSpacing(), row.getSiteCount(), row.getSite().getHeight()))
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        for x, y, step, count, height in rows:
            if y + height <= box.yMin() or y >= box.yMax():
                continue
            first = max(0, (box.xMin() - x) // step)
            last = min(count, (box.xMax() - x + step - 1) // step)
            taken.update((x + index * step, y) for index in range(first, last))
    return taken


def inside(point, area):
    return area[0] <= point[0] < area[2] and area[1] <= point[1] < area[3]


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"eco_sites: cannot read {path}")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="rev A's routed database")
    parser.add_argument("final", nargs="?", help="the database after the ECO")
    args = parser.parse_args()

    start = load(args.start)
    plan = Floorplan(start)
    all_sites = sites(start)

    # Fill and decap come out for the ECO, so their sites count as free.
    # Sites under hard placement blockages (the gaps between macros outside
    # their pin windows, and the closed stretches of the outer bands) do not.
    cells = occupied(start, lambda inst: not is_fill(inst.getMaster()))
    logic = cells | blocked(start)
    free = [site for site in all_sites if site not in logic]

    # Sites taken by the ECO: under new, resized or moved cells, and free before
    used = set()
    if args.final:
        final = load(args.final)
        names = {inst.getName(): (inst.getMaster().getName(), inst.getLocation())
                 for inst in start.getInsts()}
        changed = occupied(final, lambda inst: not is_fill(inst.getMaster()) and
                           names.get(inst.getName()) != (inst.getMaster().getName(), inst.getLocation()))
        used = changed - logic
        released = cells - occupied(final, lambda inst: not is_fill(inst.getMaster()))

    dbu = plan.dbu
    row_height = start.getRows()[0].getSite().getHeight()
    site_area = start.getRows()[0].getSite().getWidth() * row_height / dbu ** 2
    print(f"bands (um): south {plan.band_y[0] / dbu:.2f}-{plan.band_y[1] / dbu:.2f}, "
          f"middle {plan.band_y[2] / dbu:.2f}-{plan.band_y[3] / dbu:.2f}, "
          f"north {plan.band_y[4] / dbu:.2f}-{plan.band_y[5] / dbu:.2f}; one site {site_area:.4f} um2")

    totals = collections.Counter(plan.band(x, y) for x, y in all_sites)
    free_by_band = collections.Counter(plan.band(x, y) for x, y in free)
    used_by_band = collections.Counter(plan.band(x, y) for x, y in used)
    header = f"{'band':8} {'sites':>9} {'free':>9} {'free %':>7}"
    if args.final:
        header += f" {'used by ECO':>12} {'of free %':>10}"
    print(header)
    for band in BANDS:
        line = f"{band:8} {totals[band]:9d} {free_by_band[band]:9d} " \
               f"{100 * free_by_band[band] / max(totals[band], 1):7.1f}"
        if args.final:
            line += f" {used_by_band[band]:12d} {100 * used_by_band[band] / max(free_by_band[band], 1):10.1f}"
        print(line)
    if args.final:
        print(f"sites released by the ECO (removed or moved cells): {len(released)}")

    print(f"beside macro pins, within {PIN_REACH_UM:.0f} um of the pin edge:")
    header = f"{'macro edge':28} {'pins':>5} {'sites':>7} {'free':>7}"
    if args.final:
        header += f" {'used':>6}"
    print(header)
    for name, (area, pins) in sorted(plan.pin_regions().items()):
        region = [site for site in all_sites if inside(site, area)]
        line = f"{name:28} {pins:5d} {len(region):7d} {sum(1 for site in region if site not in logic):7d}"
        if args.final:
            line += f" {sum(1 for site in used if inside(site, area)):6d}"
        print(line)


if __name__ == "__main__":
    main()
