#!/usr/bin/env python3
"""Hold rev B's ECO database to the ECO targets that sign-off does not measure,
against rev A's routed database."""

import argparse
import math
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clocks import HOLD_NAME, is_logic  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
MOVED_SHARE = 0.03
HOLD_SHARE = 0.08
SEQUENTIAL = re.compile(r"__(s?e?df\w*|s?dl(x|r|clkp)\w*)_\d+$")
POWER = ("POWER", "GROUND")

# BAD INPUTS
EXTRA_FLOP = "sky130_fd_sc_hd__sdfxtp_1"
MOVED_SHARE_BROKEN = 0.04
HOLD_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
HOLD_SHARE_BROKEN = 0.085


def plain(name):
    return name.replace("\\", "")


def logic_cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if is_logic(inst.getMaster())}


def grid_shapes(block):
    """Every shape of the supply nets' special wiring, as (net, layer or via, box)."""
    shapes = set()
    for net in block.getNets():
        if net.getSigType() not in POWER:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    kind = via.getName() if via else "via"
                else:
                    kind = box.getTechLayer().getName()
                shapes.add((net.getName(), kind, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


class Checker:
    def __init__(self, start, final):
        self.start = start
        self.final = final
        self.failures = []
        self.figures = {}

    def fail(self, check, message):
        self.failures.append((check, message))

    # CELLS MOVED, ADDED, RESIZED, REMOVED
    # A start cell counts as moved when its place or orientation changed,
    # whether it was resized or not. New cells are not moves.
    def check_moved(self):
        before = logic_cells(self.start)
        after = logic_cells(self.final)
        moved = resized = removed = 0
        for name, old in before.items():
            new = after.get(name)
            if new is None:
                removed += 1
                continue
            if new.getMaster().getName() != old.getMaster().getName():
                resized += 1
            if new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
                moved += 1
        added = sum(1 for name in after if name not in before)
        share = moved / max(len(before), 1)
        self.figures["cells"] = (len(before), len(after), added, resized, removed, moved, share)
        if share > MOVED_SHARE:
            self.fail("moved", f"{moved} of {len(before)} start cells moved ({100 * share:.2f}%), "
                      f"limit {100 * MOVED_SHARE:.0f}%")

    # FLOPS
    # Registers, latches and clock gates alike, by count and by name
    def check_flops(self):
        def sequential(block):
            return {inst.getName() for inst in block.getInsts()
                    if SEQUENTIAL.search(inst.getMaster().getName())}
        before = sequential(self.start)
        after = sequential(self.final)
        new = sorted(after - before)
        self.figures["flops"] = (len(before), len(after), len(new))
        if new or len(after) > len(before):
            listed = ", ".join(plain(name) for name in new[:5])
            self.fail("flops", f"{len(after)} sequential cells against {len(before)} in rev A, "
                      f"{len(new)} new names ({listed})")

    # HOLD BUFFERS
    # Rev A's and rev B's hold buffers together, over the standard-cell area
    def check_hold(self):
        cell_area = hold_area = count = 0
        for inst in logic_cells(self.final).values():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight()
            cell_area += area
            if HOLD_NAME.match(inst.getName()):
                count += 1
                hold_area += area
        start_count = sum(1 for name in logic_cells(self.start) if HOLD_NAME.match(name))
        dbu = self.final.getDbUnitsPerMicron()
        share = hold_area / max(cell_area, 1)
        self.figures["hold"] = (start_count, count, hold_area / dbu ** 2, cell_area / dbu ** 2, share)
        if share >= HOLD_SHARE:
            self.fail("hold", f"{count} hold buffers take {100 * share:.2f}% of the cell area, "
                      f"limit under {100 * HOLD_SHARE:.0f}%")

    # MACROS
    def check_macros(self):
        def macros(block):
            return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                    for inst in block.getInsts() if inst.getMaster().isBlock()}
        before = macros(self.start)
        after = macros(self.final)
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                self.fail("macros", f"{plain(name)}: {before.get(name)} in rev A, {after.get(name)} now")
        self.figures["macros"] = len(before)

    # POWER GRID
    def check_grid(self):
        before = grid_shapes(self.start)
        after = grid_shapes(self.final)
        self.figures["grid"] = len(before)
        if before != after:
            lost = sorted(before - after)
            gained = sorted(after - before)
            example = (lost or gained)[0]
            self.fail("grid", f"{len(lost)} supply shapes gone and {len(gained)} new since rev A "
                      f"(first: {example[0]} {example[1]} at {example[2]} {example[3]})")

    def run(self):
        for check in (self.check_moved, self.check_flops, self.check_hold, self.check_macros, self.check_grid):
            item = check.__name__.removeprefix("check_")
            before = len(self.failures)
            try:
                check()
            except Exception as error:  # a crash is a failed check
                self.fail(item, f"could not run: {error!r}")
            failed = len(self.failures) > before
            print(f"{'FAIL' if failed else 'ok':4} {item}")
        return self.failures

    def report(self):
        if "cells" in self.figures:
            start, final, added, resized, removed, moved, share = self.figures["cells"]
            print(f"standard cells {start} in rev A, {final} now: {added} added, {resized} resized, "
                  f"{removed} removed, {moved} moved ({100 * share:.2f}% of rev A's)")
        if "flops" in self.figures:
            start, final, new = self.figures["flops"]
            print(f"sequential cells {start} in rev A, {final} now, {new} new names")
        if "hold" in self.figures:
            start, final, hold_area, cell_area, share = self.figures["hold"]
            print(f"hold buffers {start} in rev A, {final} now, {hold_area:.1f} um2, "
                  f"{100 * share:.2f}% of {cell_area:.0f} um2 standard-cell area")
        if "macros" in self.figures:
            print(f"macros compared {self.figures['macros']}, supply shapes compared {self.figures.get('grid', 0)}")


# PERTURBATIONS
# Each breaks one target in a scratch copy of the ECO database, so that the
# check can be seen to fail.
def perturb(start, block, kind):
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    if kind == "flops":
        anchor = next(inst for inst in block.getInsts() if SEQUENTIAL.search(inst.getMaster().getName()))
        flop = odb.dbInst.create(block, db.findMaster(EXTRA_FLOP), "perturb_extra_flop")
        flop.setLocation(*anchor.getLocation())
        flop.setPlacementStatus("PLACED")
        return "one scan flop added"
    if kind == "moved":
        # one site east, on cells that rev A has too
        names = set(logic_cells(start))
        cells = [inst for name, inst in sorted(logic_cells(block).items())
                 if name in names and inst.getPlacementStatus() == "PLACED"]
        count = math.ceil(MOVED_SHARE_BROKEN * len(names))
        for inst in cells[:count]:
            x, y = inst.getLocation()
            inst.setLocation(x + round(0.46 * dbu), y)
        return f"{count} cells moved one site"
    if kind == "hold":
        master = db.findMaster(HOLD_CELL)
        cell_area = hold_area = 0
        numbers = [0]
        for name, inst in logic_cells(block).items():
            area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
            cell_area += area
            if HOLD_NAME.match(name):
                hold_area += area
                numbers.append(int(name[4:]))
        area = master.getWidth() * master.getHeight()
        count = math.ceil((HOLD_SHARE_BROKEN * cell_area - hold_area) / ((1 - HOLD_SHARE_BROKEN) * area))
        for number in range(max(numbers) + 1, max(numbers) + 1 + count):
            odb.dbInst.create(block, master, f"hold{number}")
        return f"{count} hold cells added"
    if kind == "macros":
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        x, y = macro.getLocation()
        macro.setPlacementStatus("PLACED")
        macro.setLocation(x + round(0.46 * dbu), y)
        macro.setPlacementStatus("FIRM")
        return f"{plain(macro.getName())} moved one site"
    if kind == "grid":
        net = next(net for net in block.getNets() if net.getSigType() in POWER)
        box = next(box for swire in net.getSWires() for box in swire.getWires()
                   if not box.isVia() and box.getTechLayer().getName() == "met5")
        odb.dbSBox.destroy(box)
        return f"one met5 strap of {net.getName()} removed"
    raise SystemExit(f"check_eco: unknown perturbation {kind}")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        return None
    return db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="rev A's routed database")
    parser.add_argument("final", help="the database after the ECO")
    parser.add_argument("--perturb", choices=("flops", "moved", "hold", "macros", "grid"),
                        help="break one target in a copy of the ECO database and check that")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_eco"),
                        help="folder for the perturbed copy")
    args = parser.parse_args()

    start_db = load(args.start)
    if start_db is None:
        print(f"check_eco: FAIL cannot read {args.start}")
        sys.exit(1)
    source = args.final
    if args.perturb:
        os.makedirs(args.work, exist_ok=True)
        source = os.path.join(args.work, f"perturbed_{args.perturb}.odb")
        shutil.copyfile(args.final, source)
    final_db = load(source)
    if final_db is None:
        print(f"check_eco: FAIL cannot read {source}")
        sys.exit(1)
    start = start_db.getChip().getBlock()
    final = final_db.getChip().getBlock()
    if args.perturb:
        broken = perturb(start, final, args.perturb)
        odb.write_db(final_db, source)
        print(f"check_eco: checking {source}, with the {args.perturb} target broken ({broken})")

    checker = Checker(start, final)
    failures = checker.run()
    checker.report()
    for check, message in failures:
        print(f"check_eco: FAIL {check}: {message}")

    # A broken copy that passes its own check means the check has gone blind,
    # which exits 2 rather than the 1 expected of such a copy
    noticed = any(check == args.perturb and not message.startswith("could not run")
                  for check, message in failures)
    if args.perturb and not noticed:
        print(f"check_eco: ERROR the broken {args.perturb} target went unnoticed or unmeasured")
        sys.exit(2)
    if failures:
        sys.exit(1)
    print("check_eco: PASS")


if __name__ == "__main__":
    main()
