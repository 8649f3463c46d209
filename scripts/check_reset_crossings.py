import argparse
import fnmatch
import sys

import gate_netlist
from gate_netlist import OUTPUTS

parser = argparse.ArgumentParser(
    description="No flop that another clock domain's reset clears or sets asynchronously may feed the "
                "data or enable of a register that this reset leaves alone.")
parser.add_argument("netlist", help="the synthesized netlist (synth.v)")
parser.add_argument("--reset", action="append", default=[], metavar="PORT:CLOCK",
                    help="a reset port and the clock port of its own domain")
parser.add_argument("--synchronizer", action="append", default=[], metavar="PATTERN",
                    help="first stages that synchronize a reset into another domain, which may take it as data")
parser.add_argument("--waive", action="append", default=[], metavar="PATTERN=REASON",
                    help="a source flop whose crossing is taken on the reason given, and printed as waived")
arguments = parser.parse_args()

ASYNC = {"RESET_B", "SET_B"}
UNTRACED = {"CLK", "SCD", "SCE", "clk0", "clk1"}

resets = []
for item in arguments.reset:
    port, _, clock = item.partition(":")
    if not port or not clock:
        print(f"check_reset_crossings: --reset {item} is not PORT:CLOCK")
        sys.exit(2)
    resets.append((port, clock))
if not resets:
    print("check_reset_crossings: no --reset given")
    sys.exit(2)
waivers = []
for item in arguments.waive:
    pattern, _, reason = item.partition("=")
    if not reason:
        print(f"check_reset_crossings: --waive {item} has no reason")
        sys.exit(2)
    waivers.append((pattern, reason))

# NETLIST
ports, cells, driver, loads, has_assign = gate_netlist.read(arguments.netlist)
if has_assign:
    print("check_reset_crossings: the netlist has assign statements, which this check does not read")
    sys.exit(2)
if not cells:
    print("check_reset_crossings: no cell found in the netlist")
    sys.exit(2)

def is_register(name):
    pins = cells[name][1]
    return "CLK" in pins and "Q" in pins

def is_storage(name):
    return is_register(name) or cells[name][0].startswith("sky130_sram") or "GATE" in cells[name][1]

def output_nets(name):
    return [net for pin, nets in cells[name][1].items() if pin in OUTPUTS for net in nets]

# CLOCK DOMAINS
def domain(name):
    pins = cells[name][1]
    clock_pins = [pin for pin in ("CLK", "clk0", "clk1") if pin in pins]
    if not clock_pins:
        return None
    net = pins[clock_pins[0]][0]
    for _ in range(64):
        if net in ports:
            return net
        if net not in driver:
            return None
        source, _ = driver[net]
        source_pins = cells[source][1]
        follow = next((pin for pin in ("CLK", "A", "A0") if pin in source_pins), None)
        if follow is None:
            return None
        net = source_pins[follow][0]
    return None

clocks = {name: domain(name) for name in cells if is_storage(name)}
for port, clock in resets:
    if port not in ports or clock not in ports:
        print(f"check_reset_crossings: port {port} or {clock} is not in the netlist")
        sys.exit(2)
    if not any(found == clock for found in clocks.values()):
        print(f"check_reset_crossings: no register is clocked by {clock}")
        sys.exit(2)

# ASYNCHRONOUS CONES
# A net is in a reset's cone when the reset's assertion reaches it without a
# clock edge: through gates, and through a flop from its reset or set pin.
# Without the flops' reset pins the same walk gives the register pins that a
# flop's output reaches through gates.
def walk(nets, through_resets):
    seen = set(nets)
    work = list(nets)
    reached = set()
    while work:
        current = work.pop()
        for name, pin in loads.get(current, []):
            if pin in UNTRACED:
                continue
            if is_storage(name) and not (through_resets and pin in ASYNC):
                if pin not in ASYNC:
                    reached.add((name, pin))
                continue
            for out in output_nets(name):
                if out not in seen:
                    seen.add(out)
                    work.append(out)
    return seen, reached

def reset_cone(port):
    return walk([port], True)[0]

def forward_all(nets):
    return walk(nets, False)[1]

def asynchronous_pins(name):
    return [net for pin, nets in cells[name][1].items() if pin in ASYNC for net in nets]

def waiver(name):
    return next((reason for pattern, reason in waivers if fnmatch.fnmatchcase(name, pattern)), None)

# CROSSINGS
def report(port, source, sinks):
    shown = ", ".join(f"{sink}/{pin}" for sink, pin in sinks[:4])
    more = f" and {len(sinks) - 4} more" if len(sinks) > 4 else ""
    print(f"RESET {port} crossing: {source} -> {len(sinks)} register pins that {port} does not reset: {shown}{more}")

failures = 0
waived = 0
used_synchronizers = set()
used_waivers = set()
for port, clock in resets:
    cone = reset_cone(port)
    sources = [name for name in cells if is_register(name) and clocks[name] not in (None, clock)
               and any(net in cone for net in asynchronous_pins(name))]
    print(f"RESET {port} ({clock}): {len(sources)} flops of other domains cleared or set by it")
    reached = {source: forward_all(output_nets(source)) for source in sources}
    reached[f"port {port}"] = [(sink, pin) for sink, pin in forward_all([port]) if clocks.get(sink) not in (None, clock)]
    for source in sorted(reached):
        crossing = []
        for sink, pin in sorted(reached[source]):
            if any(net in cone for net in asynchronous_pins(sink)):
                continue
            matched = [pattern for pattern in arguments.synchronizer if fnmatch.fnmatchcase(sink, pattern)]
            if matched and pin == "D":
                used_synchronizers.update(matched)
                continue
            crossing.append((sink, pin))
        if not crossing:
            continue
        reason = waiver(source)
        if reason is not None:
            used_waivers.add(source)
            waived += 1
            continue
        report(port, source, crossing)
        failures += 1

for source in sorted(used_waivers):
    print(f"RESET waived: {source}: {waiver(source)}")
print(f"RESET {len(used_synchronizers)} of {len(arguments.synchronizer)} reset synchronizer patterns matched")
for pattern in arguments.synchronizer:
    if pattern not in used_synchronizers:
        print(f"check_reset_crossings: synchronizer {pattern} takes no reset")
        failures += 1
for pattern, reason in waivers:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in used_waivers):
        print(f"check_reset_crossings: waiver {pattern} matches no crossing")
        failures += 1
print(f"RESET {failures} sources cross into registers that their reset leaves alone, {waived} waived")
sys.exit(1 if failures else 0)
