import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db


# A check that cannot run exits 2, so that 1 always means markers were found
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.tech/klayout/drc/sky130A_mr.drc"
METALS = (67, 68, 69, 70, 71, 72)
PIN_AND_FILL = (16, 28)
VIA3 = (70, 44)


def parse_args():
    parser = argparse.ArgumentParser(
        description="Run the kit's KLayout deck on windows cut around each macro of a streamed layout.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--macro-prefix", default="sky130_sram_")
    parser.add_argument("--margin", type=float, default=10.0, help="um around each macro that is judged")
    parser.add_argument("--border", type=float, default=2.0, help="um cut beyond the margin and not judged")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--windows", type=int, default=0, help="judge only the first N windows (0: all)")
    parser.add_argument("--inject", action="store_true",
                        help="put a via3 0.1 um beside one of the first macro's own, to see the check fail")
    return parser.parse_args()


# WINDOWS
def macro_windows(layout, top, prefix, margin):
    windows = []
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(prefix):
            windows.append((name, inst.dbbox().enlarged(margin, margin)))
    return sorted(windows, key=lambda window: (window[1].left, window[1].bottom))


def cut_windows(layout, top, windows, border):
    cut = db.Layout()
    cut.dbu = layout.dbu
    cut_top = cut.create_cell("windows")
    for index, (_, box) in enumerate(windows):
        clip_index = layout.clip(top.cell_index(), box.enlarged(border, border))
        window_cell = cut.create_cell(f"window_{index}")
        window_cell.copy_tree(layout.cell(clip_index))
        cut_top.insert(db.CellInstArray(window_cell.cell_index(), db.Trans()))

    # pin and fill shapes count as metal
    for metal in METALS:
        drawing = cut.layer(metal, 20)
        for datatype in PIN_AND_FILL:
            source = cut.find_layer(metal, datatype)
            if source is None:
                continue
            for cell in cut.each_cell():
                cell.shapes(drawing).insert(cell.shapes(source))
    return cut, cut_top


def inject_via3(cut, cut_top, box):
    via3 = db.Region(cut_top.begin_shapes_rec(cut.layer(*VIA3)))
    inside = via3 & db.Region(box.to_itype(cut.dbu))
    if inside.is_empty():
        fail("gds_drc: no via3 in the first window to place the injected cut beside")
    first = min(inside.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)).bbox()
    shifted = first.moved(int(round(0.1 / cut.dbu)), 0)
    cut_top.shapes(cut.layer(*VIA3)).insert(shifted)
    return shifted.to_dtype(cut.dbu)


# DECK
def run_deck(gds, report, threads, log):
    command = ["klayout", "-b", "-r", str(DECK),
               "-rd", f"input={gds}", "-rd", "top_cell=windows", "-rd", f"report={report}",
               "-rd", "feol=1", "-rd", "beol=1", "-rd", "offgrid=1", "-rd", f"thr={threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.exists():
        fail(f"gds_drc: the deck failed (exit {status}), see {log}")


def marker_boxes(values):
    boxes = []
    for value in values:
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
        if len(numbers) < 2:
            continue
        xs, ys = numbers[0::2], numbers[1::2]
        boxes.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
    return boxes


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        boxes = marker_boxes(values)
        if not boxes:
            fail(f"gds_drc: a {rule} marker in {report} has no place that could be read")
        markers.append((rule, boxes[0]))
    return markers


def main():
    args = parse_args()
    if not args.gds.exists():
        fail(f"gds_drc: {args.gds} is missing")
    if not DECK.exists():
        fail(f"gds_drc: the kit's deck {DECK} is missing")
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f"gds_drc: {args.gds} has no cell {args.top}")
    windows = macro_windows(layout, top, args.macro_prefix, args.margin)
    if not windows:
        fail(f"gds_drc: {args.gds} places no cell named {args.macro_prefix}*")
    if args.windows:
        windows = windows[:args.windows]

    cut, cut_top = cut_windows(layout, top, windows, args.border)
    if args.inject:
        place = inject_via3(cut, cut_top, windows[0][1])
        print(f"gds_drc: via3 injected at ({place.left:.3f}, {place.bottom:.3f}) um")
    window_gds = args.work / "windows.gds"
    cut.write(str(window_gds))

    report = args.work / "windows.lyrdb"
    report.unlink(missing_ok=True)
    run_deck(window_gds, report, args.threads, args.work / "deck.log")

    judged = [(rule, box) for rule, box in read_markers(report)
              if any(window.contains(box.center()) for _, window in windows)]
    by_rule = Counter(rule for rule, _ in judged)
    area = sum(window.area() for _, window in windows)
    print(f"gds_drc: {len(windows)} macro windows ({area / 1e6:.3f} mm2, margin {args.margin} um), "
          f"{len(judged)} markers")
    for rule, count in sorted(by_rule.items()):
        places = [box.center() for name, box in judged if name == rule][:3]
        text = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in places)
        print(f"  {rule:12s} {count:6d}  at {text}")
    sys.exit(1 if judged else 0)


if __name__ == "__main__":
    main()
