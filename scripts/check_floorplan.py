#!/usr/bin/env python3
"""Hold a placed flc database to the floorplan and scan targets."""

import argparse
import collections
import fnmatch
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# The outline was sized at RTL freeze for 48% and stays; a later netlist may
# come in under that, never over
UTILIZATION_MAX = 0.49
DIE_UM = (1916.92, 1198.075)
ASPECT = (16, 10)
MARGIN_UM = {"west": 24.0, "east": 24.0, "north": 15.0, "south": 15.0}
SITE_UM = {"west": 0.46, "east": 0.46, "north": 2.72, "south": 2.72}
GAPS = 5
GAP_BLOCKED = 0.5
BAND_DENSITY = (0.55, 0.65)
# After the tree and the repairs at global route, before fill, the middle band
# may hold at most 68% (the closing notes of the sign-off tool, "sky130hd at
# size": a final 68% routed clean on met1 to met4, 74% did not)
TREE_BAND_LIMIT = 0.68
FILL_MASTERS = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_")
TOP_SIGNAL_LAYER = "met4"
SUPPLY_LAYERS = ("met4", "met5")
CHAINS = {"pix_clk": 7, "hclk": 1}
SYNC_PATTERNS = ("*first_stage*", "*stages*")

WEST_PINS = ["pix_clk", "pix_rst_n", "pix_in_valid", "pix_in_sof", "pix_in_sol"] + \
    [f"pix_in_data[{bit}]" for bit in range(23, -1, -1)]
EAST_PINS = ["pix_out_valid", "pix_out_sof", "pix_out_sol"] + \
    [f"pix_out_data[{bit}]" for bit in range(23, -1, -1)]

# The phasor RAMs stand turned, port 0 along their west edge and nearer the
# middle band, and they line up with the outer edges of their line macro rows
MACROS = {
    "u_raw_ram": ("north", "MXR90"),
    "u_smooth_ram": ("south", "R270"),
    "u_line_a_b0": ("north", "MX"),
    "u_line_a_b1": ("north", "MX"),
    "u_line_a_b2": ("north", "MX"),
    "u_line_b_b0": ("south", "R0"),
    "u_line_b_b1": ("south", "R0"),
    "u_line_b_b2": ("south", "R0"),
}


class Checker:
    def __init__(self, block, synth, chains):
        self.block = block
        self.tech = block.getDataBase().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        self.synth = synth
        self.chains = chains
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        self.failures = []
        self.band_limits = BAND_DENSITY
        self.skip_fill = False

    def um(self, value):
        return value / self.dbu

    def fail(self, check, message):
        self.failures.append((check, message))

    # OUTLINE
    def check_outline(self):
        width, height = self.die.dx(), self.die.dy()
        if (round(self.um(width), 3), round(self.um(height), 3)) != DIE_UM:
            self.fail("outline", f"die {self.um(width)} x {self.um(height)} um, frozen at "
                      f"{DIE_UM[0]} x {DIE_UM[1]} um")
        if width * ASPECT[1] != height * ASPECT[0]:
            self.fail("outline", f"die {self.um(width)} x {self.um(height)} um is "
                      f"{width / height:.6f} wide for tall, not exactly 1.6")
        # The core edges snap to the site grid, so each margin may exceed its
        # figure by less than one site width or row height.
        margins = {
            "west": self.core.xMin() - self.die.xMin(),
            "east": self.die.xMax() - self.core.xMax(),
            "south": self.core.yMin() - self.die.yMin(),
            "north": self.die.yMax() - self.core.yMax(),
        }
        for side, margin in margins.items():
            if not MARGIN_UM[side] <= self.um(margin) < MARGIN_UM[side] + SITE_UM[side]:
                self.fail("outline", f"{side} pin margin {self.um(margin):.3f} um, "
                          f"expected {MARGIN_UM[side]} um plus less than one site")

    # UTILIZATION
    def check_utilization(self):
        if not os.path.exists(self.synth):
            self.fail("utilization", f"synthesized netlist {self.synth} not found")
            return
        db = self.block.getDataBase()
        area = 0
        missing = set()
        with open(self.synth) as handle:
            for line in handle:
                match = re.match(r"\s*(sky130_fd_sc_hd__\w+)\s+\S", line)
                if not match:
                    continue
                master = db.findMaster(match.group(1))
                if master is None:
                    missing.add(match.group(1))
                    continue
                area += master.getWidth() * master.getHeight()
        if missing:
            self.fail("utilization", f"cells without LEF in the netlist: {sorted(missing)}")
        core_area = self.core.dx() * self.core.dy()
        macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                         for inst in self.macros)
        utilization = area / (core_area - macro_area)
        self.utilization = utilization
        if utilization > UTILIZATION_MAX:
            self.fail("utilization", f"starting utilization {100 * utilization:.2f}%, "
                      f"over the {100 * UTILIZATION_MAX:.0f}% that the frozen outline holds")

    # MACROS
    def find_macro(self, key):
        pattern = re.compile(rf"(^|[./]){key}[./]")
        return [inst for inst in self.macros if pattern.search(plain(inst.getName()))]

    def rows(self):
        middle = (self.core.yMin() + self.core.yMax()) / 2
        north = [inst for inst in self.macros if inst.getBBox().yMin() > middle]
        south = [inst for inst in self.macros if inst.getBBox().yMax() < middle]
        return north, south

    def check_macros(self):
        if len(self.macros) != len(MACROS):
            self.fail("macros", f"{len(self.macros)} macros, expected {len(MACROS)}")
        north, south = self.rows()
        placed = {}
        for key, (row, orient) in MACROS.items():
            found = self.find_macro(key)
            if len(found) != 1:
                self.fail("macros", f"{key}: {len(found)} macros match")
                continue
            inst = found[0]
            placed[key] = inst
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                self.fail("macros", f"{key} is {inst.getPlacementStatus()}, not fixed")
            if inst.getOrient() != orient:
                self.fail("macros", f"{key} is {inst.getOrient()}, expected {orient}")
            if inst.getName() not in [i.getName() for i in (north if row == "north" else south)]:
                self.fail("macros", f"{key} is not in the {row} row")
        if len(placed) != len(MACROS):
            return

        # columns, west to east: phasor RAMs, then bytes 0 to 2
        def centre(key):
            box = placed[key].getBBox()
            return (box.xMin() + box.xMax()) / 2

        for first, second in (("u_raw_ram", "u_smooth_ram"), ("u_line_a_b0", "u_line_b_b0"),
                              ("u_line_a_b1", "u_line_b_b1"), ("u_line_a_b2", "u_line_b_b2")):
            box = placed[second].getBBox()
            if not box.xMin() <= centre(first) <= box.xMax():
                self.fail("macros", f"{first} and {second} are not in one column")
        order = ["u_raw_ram", "u_line_a_b0", "u_line_a_b1", "u_line_a_b2"]
        if sorted(order, key=centre) != order:
            self.fail("macros", "columns are not phasor RAMs, byte 0, 1, 2 from west to east")
        # in line within one row, because the RAM height is no whole number of rows
        row = round(SITE_UM["north"] * self.dbu)
        if not 0 <= placed["u_line_a_b0"].getBBox().yMax() - placed["u_raw_ram"].getBBox().yMax() < row:
            self.fail("macros", "u_raw_ram is not in line with the top of slot A")
        # the turned phasor RAMs' met4 side pins need a met4 track (0.46 um
        # offset, 0.92 um pitch) 0.46 um inside each edge
        for key in ("u_raw_ram", "u_smooth_ram"):
            if placed[key].getBBox().xMin() % round(0.92 * self.dbu):
                self.fail("macros", f"{key}'s side pins miss the met4 tracks")
        # and their centres on the met3 tracks (0.34 um offset, 0.68 um
        # pitch), so that the router's wire on a track stays within the pin
        for key in ("u_raw_ram", "u_smooth_ram"):
            box = placed[key].getBBox()
            offsets = set()
            for iterm in placed[key].getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getBBox()
                if pin.xMin() != box.xMin() and pin.xMax() != box.xMax():
                    continue
                offsets.add(((pin.yMin() + pin.yMax()) // 2 - round(0.34 * self.dbu)) % round(0.68 * self.dbu))
            if not offsets:
                self.fail("macros", f"{key} has no connected side pins")
            elif offsets != {0}:
                self.fail("macros", f"{key}'s side pins stand {sorted(offsets)} nm off the met3 tracks")
        # u_smooth_ram may stand up to four rows above slot B's bottom, so that
        # its top edge's met3 pins lie in a global route cell (6.9 um) that
        # reaches 1.5 um to one halo (2.72 um) above the edge
        gcell = round(6.9 * self.dbu)
        lift = placed["u_smooth_ram"].getBBox().yMin() - placed["u_line_b_b0"].getBBox().yMin()
        if not 0 <= lift <= 4 * row:
            self.fail("macros", "u_smooth_ram is not in line with the bottom of slot B")
        free = gcell - placed["u_smooth_ram"].getBBox().yMax() % gcell
        if not round(1.5 * self.dbu) <= free <= round(2.72 * self.dbu):
            self.fail("macros", f"u_smooth_ram's top edge lies {free / self.dbu:.2f} um below its route cell's "
                      "upper boundary, expected 1.5 to 2.72 um")

    # KEEP-OUTS
    def blocked_area(self, x0, y0, x1, y1, macros=False):
        boxes = []
        sources = [blockage.getBBox() for blockage in self.block.getBlockages()]
        if macros:
            sources += [inst.getBBox() for inst in self.macros]
        for box in sources:
            bx0, by0 = max(x0, box.xMin()), max(y0, box.yMin())
            bx1, by1 = min(x1, box.xMax()), min(y1, box.yMax())
            if bx0 < bx1 and by0 < by1:
                boxes.append((bx0, by0, bx1, by1))
        xs = sorted({x for box in boxes for x in (box[0], box[2])})
        area = 0
        for left, right in zip(xs, xs[1:]):
            spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
            covered, top = 0, None
            for low, high in spans:
                if top is None or low > top:
                    covered += high - low
                    top = high
                elif high > top:
                    covered += high - top
                    top = high
            area += covered * (right - left)
        return area

    def check_keepouts(self):
        for inst in self.macros:
            halo = inst.getHalo()
            if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
                self.fail("keepouts", f"{inst.getName()} has no halo on every side")
        for row_name, row in zip(("north", "south"), self.rows()):
            if not row:
                continue
            low = min(inst.getBBox().yMin() for inst in row)
            high = max(inst.getBBox().yMax() for inst in row)
            spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in row)
            edges = [self.core.xMin()] + [x for span in spans for x in span] + [self.core.xMax()]
            gaps = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2)
                    if edges[i + 1] - edges[i] > 5 * self.dbu]
            if len(gaps) != GAPS:
                self.fail("keepouts", f"{row_name} row has {len(gaps)} gaps, expected {GAPS}")
            for left, right in gaps:
                share = self.blocked_area(left, low, right, high) / ((right - left) * (high - low))
                if share < GAP_BLOCKED:
                    self.fail("keepouts", f"{row_name} row gap at x {self.um(left):.1f} um is "
                              f"{100 * share:.0f}% blocked, expected {100 * GAP_BLOCKED:.0f}% or more")
        # Slot A's top edge covers part of a global route cell (6.9 um), which
        # then has no vertical capacity: no cell may stand in it, so the north
        # band starts at its upper boundary (runs R24 and R27 overflowed there)
        north = self.rows()[0]
        if north:
            gcell = round(6.9 * self.dbu)
            top = max(inst.getBBox().yMax() for inst in north)
            if top % gcell > round(0.5 * self.dbu):
                boundary = top - top % gcell + gcell
                strip = (self.core.xMax() - self.core.xMin()) * (boundary - top)
                share = self.blocked_area(self.core.xMin(), top, self.core.xMax(), boundary, macros=True) / strip
                if share < 0.999:
                    self.fail("keepouts", f"the route cell above slot A's top edge (y {self.um(top):.2f} to "
                              f"{self.um(boundary):.2f} um) is {100 * share:.1f}% blocked, expected all of it")

    # PINS
    def side(self, box):
        distances = {
            "west": box.xMin() - self.die.xMin(),
            "east": self.die.xMax() - box.xMax(),
            "south": box.yMin() - self.die.yMin(),
            "north": self.die.yMax() - box.yMax(),
        }
        return min(distances, key=distances.get)

    def check_pins(self):
        sides = {"west": [], "east": [], "south": [], "north": []}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins = bterm.getBPins()
            if not pins:
                self.fail("pins", f"{bterm.getName()} has no pin")
                continue
            box = pins[0].getBBox()
            sides[self.side(box)].append(((box.yMin() + box.yMax()) / 2, bterm.getName()))
        for side, expected in (("west", WEST_PINS), ("east", EAST_PINS)):
            found = [name for _, name in sorted(sides[side], reverse=True)]
            if found != expected:
                wrong = next((i for i, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                             min(len(found), len(expected)))
                self.fail("pins", f"{side} edge north to south differs at entry {wrong}: "
                          f"{found[wrong:wrong + 3]} for {expected[wrong:wrong + 3]}")
        if sides["north"]:
            self.fail("pins", f"signal pins on the north edge: {[n for _, n in sides['north']][:5]}")

    # LAYERS
    def check_layers(self):
        top = self.tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
        # set_routing_layers stores its limits in the block; 0 means not set yet
        for name, level in (("signal", self.block.getMaxRoutingLayer()),
                            ("clock", self.block.getMaxLayerForClock())):
            if level > top:
                self.fail("layers", f"{name} routing allowed up to level {level}, above {TOP_SIGNAL_LAYER}")
        for bterm in self.block.getBTerms():
            supply = bterm.getSigType() in ("POWER", "GROUND")
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if supply and layer.getName() not in SUPPLY_LAYERS:
                        self.fail("layers", f"supply pin {bterm.getName()} on {layer.getName()}")
                    if not supply and layer.getRoutingLevel() > top:
                        self.fail("layers", f"signal pin {bterm.getName()} on {layer.getName()}")
        strap_layers = set()
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if not box.isVia():
                            strap_layers.add(box.getTechLayer().getName())
                continue
            wire = net.getWire()
            if wire is None:
                continue
            for layer in wire_layers(wire):
                if layer.getRoutingLevel() > top:
                    self.fail("layers", f"net {net.getName()} is routed on {layer.getName()}")
                    break
        for layer in SUPPLY_LAYERS:
            if layer not in strap_layers:
                self.fail("layers", f"no supply straps on {layer}")

    # BANDS
    def check_bands(self):
        # The line macros set the bands. A band's figure is the area of the
        # cells whose centre lies in it over the area of the placement rows
        # that it holds, the same figure as the placement report.
        north, south = self.rows()
        north = [inst for inst in north if "u_line_" in plain(inst.getName())]
        south = [inst for inst in south if "u_line_" in plain(inst.getName())]
        if not north or not south:
            self.fail("bands", "macro rows not found")
            return
        north_low = min(inst.getBBox().yMin() for inst in north)
        north_high = max(inst.getBBox().yMax() for inst in north)
        south_low = min(inst.getBBox().yMin() for inst in south)
        south_high = max(inst.getBBox().yMax() for inst in south)
        bands = {
            "north": (north_high, self.core.yMax()),
            "middle": (south_high, north_low),
            "south": (self.core.yMin(), south_low),
        }
        cell_area = dict.fromkeys(bands, 0)
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if self.skip_fill and inst.getMaster().getName().startswith(FILL_MASTERS):
                continue
            box = inst.getBBox()
            y = (box.yMin() + box.yMax()) / 2
            for name, (low, high) in bands.items():
                if low <= y < high:
                    cell_area[name] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
        self.densities = {}
        for name, (low, high) in bands.items():
            if high - low <= 0:
                self.fail("bands", f"{name} band has no height")
                continue
            free = sum(row.getBBox().dx() * row.getBBox().dy() for row in self.block.getRows()
                       if low <= (row.getBBox().yMin() + row.getBBox().yMax()) / 2 < high)
            if free <= 0:
                if cell_area[name]:
                    self.fail("bands", f"{name} band is blocked but holds cells")
                self.densities[name] = 0.0
                continue
            density = cell_area[name] / free
            self.densities[name] = density
            # The outer bands hold only the write side of the line macros and
            # the AHB slave, so they have no lower limit. Filling them up to
            # the middle band's density spreads datapath logic across the
            # macro rows.
            low_limit = self.band_limits[0] if name == "middle" else 0.0
            if not low_limit <= density <= self.band_limits[1]:
                self.fail("bands", f"{name} band at {100 * density:.1f}%, expected "
                          f"{100 * low_limit:.0f} to {100 * self.band_limits[1]:.0f}%")

    # SCAN
    def check_scan(self):
        if not self.chains or not os.path.exists(self.chains):
            self.fail("scan", f"chain file {self.chains} not found")
            return
        chains = {}
        with open(self.chains) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                    self.fail("scan", f"line {number} of the chain file is not 'chain position name'")
                    return
                chain = chains.setdefault(int(fields[0]), [])
                if int(fields[1]) != len(chain):
                    self.fail("scan", f"line {number}: chain {fields[0]} position {fields[1]} out of order")
                    return
                chain.append(fields[2])
        total = sum(CHAINS.values())
        if sorted(chains) != list(range(total)):
            self.fail("scan", f"chains {sorted(chains)}, expected 0 to {total - 1}")
            return

        flops = {}
        for inst in self.block.getInsts():
            name = inst.getMaster().getName()
            if re.search(r"__s?e?df", name):
                if not re.search(r"__s", name):
                    self.fail("scan", f"{inst.getName()} is a {name}, not a scan flop")
                flops[plain(inst.getName())] = inst
        listed = [name for chain in chains.values() for name in chain]
        repeated = [name for name, count in collections.Counter(listed).items() if count > 1]
        for name in sorted(repeated)[:5]:
            self.fail("scan", f"{name} is on more than one chain position")
        for name in sorted(set(flops) - set(listed))[:5]:
            self.fail("scan", f"{name} is on no chain")
        if len(set(flops) - set(listed)) > 5:
            self.fail("scan", f"{len(set(flops) - set(listed))} flops are on no chain in all")
        for name in sorted(set(listed) - set(flops))[:5]:
            self.fail("scan", f"{name} is listed but is no scan flop in the database")
        if self.failures and self.failures[-1][0] == "scan":
            return

        domains = {}
        for name, inst in flops.items():
            kind, source, inversions = trace(inst.findITerm("CLK"), True)
            domains[name] = source if kind == "port" and inversions % 2 == 0 else f"{kind} {source}"
        first = 0
        lengths = {}
        for clock, count in CHAINS.items():
            for index in range(first, first + count):
                lengths.setdefault(clock, []).append(len(chains[index]))
                wrong = [name for name in chains[index] if domains[name] != clock]
                if wrong:
                    self.fail("scan", f"chain {index} holds {len(wrong)} flops not clocked "
                              f"by {clock}, such as {wrong[0]} ({domains[wrong[0]]})")
                self.check_chain(index, chains[index], flops, domains)
            first += count
        for clock, values in lengths.items():
            if max(values) - min(values) > 1:
                self.fail("scan", f"{clock} chains are not balanced: {values}")
        self.lengths = [len(chains[index]) for index in range(total)]

    def check_chain(self, index, names, flops, domains):
        expected = ("port", f"scan_in[{index}]")
        for position, name in enumerate(names):
            inst = flops[name]
            kind, source, inversions = trace(inst.findITerm("SCD"), False)
            if (kind, source) != expected or inversions % 2:
                self.fail("scan", f"chain {index} position {position} {name}: SCD from "
                          f"{kind} {source}, expected {expected[1]}")
                return
            kind, source, inversions = trace(inst.findITerm("SCE"), False)
            if (kind, source) != ("port", "scan_en") or inversions % 2:
                self.fail("scan", f"{name}: SCE from {kind} {source}, not scan_en")
            expected = ("pin", f"{name}/Q")
        bterm = self.block.findBTerm(f"scan_out[{index}]")
        kind, source, inversions = trace_net(bterm.getNet() if bterm else None, False)
        if (kind, source) != expected or inversions % 2:
            self.fail("scan", f"scan_out[{index}] comes from {kind} {source}, "
                      f"expected {expected[1]}")
        last = flops[names[-1]]
        if is_sync_first_stage(names[-1], last, flops, domains):
            self.fail("scan", f"chain {index} ends on synchronizer stage {names[-1]}")

    def run(self, only=None):
        checks = (self.check_outline, self.check_utilization, self.check_macros,
                  self.check_keepouts, self.check_pins, self.check_layers,
                  self.check_bands, self.check_scan)
        for check in checks:
            if only and check.__name__[len("check_"):] not in only:
                continue
            name = check.__name__[len("check_"):]
            before = len(self.failures)
            try:
                check()
            except Exception as error:  # a crash is a failed check
                self.fail(name, f"could not run: {error!r}")
            status = "ok" if len(self.failures) == before else "FAIL"
            print(f"{status:4} {name}")
        return self.failures


# NETLIST TRACING
def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master.getName())


def is_inverter(master):
    return re.search(r"__(inv|clkinv)", master.getName())


def trace(iterm, through_gates):
    return trace_net(iterm.getNet(), through_gates)


def trace_net(net, through_gates):
    """Walk back through buffers, inverters and, for clocks, clock gates.
    Returns (kind, name, inversions) with kind port, pin, tie or none."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return ("none", "", inversions)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName(), inversions)
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return ("none", net.getName(), inversions)
        inst = driver.getInst()
        master = inst.getMaster()
        if is_buffer(master) or is_inverter(master):
            inversions += 1 if is_inverter(master) else 0
            net = inst.findITerm("A").getNet()
        elif through_gates and re.search(r"__s?dlclkp_", master.getName()):
            net = inst.findITerm("CLK").getNet()
        elif re.search(r"__conb_", master.getName()):
            return ("tie", plain(inst.getName()), inversions)
        else:
            return ("pin", f"{plain(inst.getName())}/{driver.getMTerm().getName()}", inversions)
    return ("none", "loop", inversions)


def is_sync_first_stage(name, inst, flops, domains):
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in SYNC_PATTERNS):
        return True
    kind, source, _ = trace(inst.findITerm("D"), False)
    if kind == "tie":
        return True
    if kind == "pin":
        driver = source.rsplit("/", 1)[0]
        return driver in domains and domains[driver] != domains[name]
    return False


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())


# PERTURBATIONS
# Each breaks one target in a scratch copy, so that CI can show the check fails.
def perturb(block, kind):
    if kind == "macros":
        inst = next(i for i in block.getInsts() if i.getMaster().isBlock() and "u_raw_ram" in i.getName())
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R90" if inst.getOrient() == "MXR90" else "MXR90")
        inst.setPlacementStatus("FIRM")
    elif kind == "pins":
        first, second = block.findBTerm("pix_in_data[3]"), block.findBTerm("pix_in_data[4]")
        box_a, box_b = first.getBPins()[0].getBBox(), second.getBPins()[0].getBBox()
        shift = box_b.yMin() - box_a.yMin()
        for bterm, offset in ((first, shift), (second, -shift)):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                    odb.dbBPin.destroy(pin)
                    pin = odb.dbBPin.create(bterm)
                    odb.dbBox.create(pin, layer, x0, y0 + offset, x1, y1 + offset)
                    pin.setPlacementStatus("PLACED")
                    break
    elif kind == "scan":
        inst = next(i for i in block.getInsts() if re.search(r"__s?e?df", i.getMaster().getName()))
        scd = inst.findITerm("SCD")
        scd.disconnect()
        scd.connect(inst.findITerm("Q").getNet())
    elif kind == "keepouts":
        # the blockage over the route cell above slot A's top edge goes
        top = max(i.getBBox().yMax() for i in block.getInsts() if i.getMaster().isBlock())
        width = block.getCoreArea().xMax() - block.getCoreArea().xMin()
        found = [b for b in block.getBlockages()
                 if b.getBBox().yMin() == top and b.getBBox().xMax() - b.getBBox().xMin() >= 0.9 * width]
        if not found:
            raise SystemExit("check_floorplan: no blockage above slot A to remove")
        for blockage in found:
            odb.dbBlockage.destroy(blockage)
    elif kind == "outline":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 460, die.yMax()))
    elif kind == "layers":
        met5 = block.getDataBase().getTech().findLayer("met5")
        net = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is None
                   and n.getITerms())
        x, y = net.getITerms()[0].getInst().getLocation()
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        encoder.newPath(met5, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x + 10000, y)
        encoder.end()
    else:
        raise SystemExit(f"check_floorplan: unknown perturbation {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--synth", default=os.path.join(ROOT, "build", "flc", "synth.v"),
                        help="synthesized netlist, for the starting utilization")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", "flc", "scan_chains.txt"),
                        help="scan chain file written by the stitcher")
    parser.add_argument("--perturb", choices=("macros", "pins", "scan", "outline", "layers", "keepouts"),
                        help="break one target in a copy of the database and check that")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_floorplan"),
                        help="folder for the perturbed copy")
    parser.add_argument("--after-tree", action="store_true",
                        help="only the bands, on a database after the tree and repair: fill and decap "
                             "left out, no lower limit, at most TREE_BAND_LIMIT")
    parser.add_argument("--band-limit", type=float,
                        help="upper band limit in place of the stage's own (the bad-input case)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    source = args.odb
    if args.perturb:
        os.makedirs(args.work, exist_ok=True)
        source = os.path.join(args.work, f"perturbed_{args.perturb}.odb")
        shutil.copyfile(args.odb, source)
    if odb.read_db(db, source) is None:
        print(f"check_floorplan: FAIL cannot read {source}")
        sys.exit(1)
    block = db.getChip().getBlock()
    if args.perturb:
        perturb(block, args.perturb)
        odb.write_db(db, source)
        print(f"check_floorplan: checking {source}, with the {args.perturb} target broken")

    checker = Checker(block, args.synth, args.chains)
    only = None
    if args.after_tree:
        only = ("bands",)
        checker.skip_fill = True
        checker.band_limits = (0.0, TREE_BAND_LIMIT)
    if args.band_limit is not None:
        checker.band_limits = (checker.band_limits[0], args.band_limit)
    failures = checker.run(only)
    figures = []
    if hasattr(checker, "utilization"):
        figures.append(f"starting utilization {100 * checker.utilization:.2f}%")
    if hasattr(checker, "densities"):
        figures.append("bands " + ", ".join(f"{name} {100 * value:.1f}%"
                                            for name, value in checker.densities.items()))
    if hasattr(checker, "lengths"):
        figures.append(f"chains {checker.lengths}")
    if figures:
        print("; ".join(figures))
    for check, message in failures:
        print(f"check_floorplan: FAIL {check}: {message}")
    # A broken copy that passes its own check means the check has gone blind,
    # which exits 2 rather than the 1 that CI expects of such a copy.
    if args.perturb and args.perturb not in [check for check, _ in failures]:
        print(f"check_floorplan: ERROR the broken {args.perturb} target went unnoticed")
        sys.exit(2)
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
