import re

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK", "dout0", "dout1"}
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


# Cells of a flat gate-level netlist by name, with their nets by pin (escape
# marks and white space taken off), and each net's driver and loads
def read(path):
    with open(path) as handle:
        text = handle.read()
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    cells = {}
    for kind, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: [re.sub(r"\s+", "", net).lstrip("\\") for net in TOKEN.findall(value) if "'" not in net]
                for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (kind, pins)
    driver = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    has_assign = bool(re.search(r"^\s*assign\s", text, re.M))
    return ports, cells, driver, loads, has_assign
