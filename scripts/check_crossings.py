import argparse
import re
import sys

import gate_netlist
from gate_netlist import OUTPUTS

parser = argparse.ArgumentParser(
    description="Every net between the outer bands' registers and the middle band must run register to register.")
parser.add_argument("netlist", help="the synthesized netlist (synth.v)")
parser.add_argument("--north", default=r"^u_line_delay\.(wr_\w+_a|u_line_a_b\d\.(din0|addr0|csb0))(\\?\[\d+\\?\])?_reg$")
parser.add_argument("--south", default=r"^u_line_delay\.(wr_\w+_b|u_line_b_b\d\.(din0|addr0|csb0))(\\?\[\d+\\?\])?_reg$")
parser.add_argument("--macros", default=r"^u_line_delay\.u_line_[ab]_b\d\.u_macro$",
                    help="macros whose pins must connect straight to registers")
parser.add_argument("--merge", action="store_true",
                    help="check a copy in which each slot B band register hands its loads to its slot A twin")
arguments = parser.parse_args()

UNTRACED = {"CLK", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE", "clk0", "clk1"}

# NETLIST
_, cells, drivers, loads, _ = gate_netlist.read(arguments.netlist)
driver = {net: name for net, (name, _) in drivers.items()}

def is_register(name):
    return name in cells and any(pin in cells[name][1] for pin in ("CLK", "GATE", "GATE_N"))

def band(name):
    if re.search(arguments.north, name):
        return "north"
    if re.search(arguments.south, name):
        return "south"
    return "middle"

bands = {name: band(name) for name in cells if is_register(name)}
groups = {side: [name for name, where in bands.items() if where == side] for side in ("north", "south")}
for side, members in groups.items():
    print(f"CROSSINGS {side} band: {len(members)} registers")
    if not members:
        print(f"check_crossings: no register matches the {side} band")
        sys.exit(2)

# BAD INPUT
# Merged band copies: one register then feeds both outer bands. Exit 2 means
# that the netlist gave nothing to check or to break.
if arguments.merge:
    moved = 0
    for name in groups["south"]:
        twin = re.sub(r"_b(\[\d+\])?_reg$", r"_a\1_reg", name)
        if twin == name or twin not in cells:
            continue
        source = cells[name][1]["Q"][0]
        target = cells[twin][1]["Q"][0]
        loads.setdefault(target, []).extend(loads.pop(source, []))
        moved += 1
    print(f"CROSSINGS merged {moved} slot B band registers into their slot A twins")
    if not moved:
        print("check_crossings: no slot B register has a slot A twin to merge into")
        sys.exit(2)

# CONES
def is_logic(name):
    return name in cells and not is_register(name) and not cells[name][0].startswith("sky130_sram") \
        and "conb" not in cells[name][0]

def inputs_of(name):
    return [net for pin, nets in cells[name][1].items() if pin not in OUTPUTS | UNTRACED for net in nets]

def outputs_of(name):
    return [net for pin, nets in cells[name][1].items() if pin in OUTPUTS for net in nets]

# The cells where the logic behind a register's own nets ends. Cells met
# straight on those nets are not ends.
def cone(nets, step, ends):
    seen = set()
    found = set()
    stack = [(net, False) for net in nets]
    while stack:
        net, behind_logic = stack.pop()
        for cell in step(net):
            if not is_logic(cell):
                if behind_logic:
                    found.add(cell)
            elif cell not in seen:
                seen.add(cell)
                stack.extend((end, True) for end in ends(cell))
    return found

def fanin(net):
    return [driver.get(net, "port " + net)]

def fanout(net):
    return [cell for cell, pin in loads.get(net, []) if pin not in UNTRACED]

# CHECKS
# A band register's logic may reach only registers of its own band, and any
# other register must connect to it straight
errors = []
for name, side in bands.items():
    if side == "middle":
        continue
    for direction, nets, step, ends in (("from", inputs_of(name), fanin, inputs_of),
                                        ("to", outputs_of(name), fanout, outputs_of)):
        for end in sorted(cone(nets, step, ends)):
            if end.startswith("port ") or not is_register(end) or bands[end] != side:
                errors.append(f"{name} ({side}): logic {direction} {end} ({bands.get(end, 'not a register')})")

for name, (kind, pins) in cells.items():
    if not re.search(arguments.macros, name):
        continue
    for pin, nets in pins.items():
        if pin in UNTRACED:
            continue
        for net in nets:
            if pin in OUTPUTS:
                bad = [cell for cell, _ in loads.get(net, []) if not is_register(cell)]
            else:
                source = driver.get(net, "port " + net)
                bad = [] if is_register(source) or "conb" in cells.get(source, ("",))[0] else [source]
            errors.extend(f"{name}/{pin}: {net} meets {cell}, not a register" for cell in bad)

for error in errors[:40]:
    print("CROSSINGS", error)
if errors:
    print(f"CROSSINGS FAIL: {len(errors)} connections with logic between bands or at the line macros")
    sys.exit(1)
print("CROSSINGS PASS: every net between the bands and at the line macros runs register to register")
