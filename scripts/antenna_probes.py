import os
import sys

import odb

# Variables from the environment: PROBE_DB, PROBE_OUT
LAYERS = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# INPUT PIN PROBES
# One point on the lowest shape of each signal input: a cell's li1 pin, or a
# macro's pin on its own metal. The point is the middle of the shape's
# narrow side, so that it lies on the pin whatever the shape's length.
count = 0
missing = []
with open(os.environ["PROBE_OUT"], "w") as out:
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_ANTENNACELL":
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
                continue
            net = iterm.getNet()
            if net is None:
                continue
            shapes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()
                      if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS]
            if not shapes:
                missing.append(f"{inst.getName()}/{mterm.getName()}")
                continue
            lowest = min(LAYERS[box.getTechLayer().getName()] for box in shapes)
            box = max((box for box in shapes if LAYERS[box.getTechLayer().getName()] == lowest),
                      key=lambda box: box.getDX() * box.getDY())
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            x = (corners[0].x() + corners[1].x()) / 2 / dbu
            y = (corners[0].y() + corners[1].y()) / 2 / dbu
            kind = "macro" if inst.getMaster().isBlock() else "cell"
            out.write(f"{kind} {lowest} {x:.4f} {y:.4f} {inst.getName()} {mterm.getName()} {net.getName()}\n")
            count += 1

if missing:
    sys.exit(f"antenna_probes: {len(missing)} input pins have no shape to probe: {' '.join(missing[:10])}")
print(f"antenna_probes: {count} input pins")
