import os
import sys
from pathlib import Path

import klayout.db as db

# Two inverters whose inputs each carry 300 um of met3 and no driver. The
# bare one must be reported on met3 (limit 400 without diffusion), the one
# with a diode beside it must not (limit 2774 with the diode's 0.4347 um2).
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"

layout = db.Layout()
layout.read(str(cells))
top = layout.create_cell("antenna_case")
inverter = layout.cell("sky130_fd_sc_hd__inv_1")
diode = layout.cell("sky130_fd_sc_hd__diode_2")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def input_stack(x, y, length):
    box((67, 44), x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box((68, 20), x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box((68, 44), x - 0.075, y - 0.075, x + 0.075, y + 0.075)
    box((69, 20), x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box((69, 44), x - 0.1, y - 0.1, x + 0.1, y + 0.1)
    box((70, 20), x - 0.2, y - 0.15, x + length, y + 0.15)


probes = []
for name, y, guarded in (("bare", 10.0, False), ("guarded", 40.0, True)):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(10.0, y))))
    pin_x, pin_y = 10.0 + 0.485, y + 1.195
    input_stack(pin_x, pin_y, 300.0)
    probes.append(f"cell 0 {pin_x:.4f} {pin_y:.4f} {name}_inverter A {name}_input")
    if guarded:
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(db.DVector(11.38, y))))
        diode_x, diode_y = 11.38 + 0.46, y + 1.36
        box((67, 44), diode_x - 0.085, diode_y - 0.085, diode_x + 0.085, diode_y + 0.085)
        box((68, 20), pin_x - 0.2, y + 1.0, diode_x + 0.2, y + 1.56)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name not in ("sky130_fd_sc_hd__inv_1", "sky130_fd_sc_hd__diode_2"):
        if not any(True for _ in cell.each_parent_cell()):
            layout.delete_cell_rec(cell.cell_index())
layout.write(str(out / "antenna_case.gds"))
(out / "probes.txt").write_text("\n".join(probes) + "\n")
print(f"antenna case written to {out}")
