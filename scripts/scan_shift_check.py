#!/usr/bin/env python3
"""Shift random bits through the scan chains of a flc netlist in Icarus."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8


def fail(message):
    print(f"scan_shift_check: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = [[] for _ in range(CHAINS)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: expected 'chain position instance'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if not 0 <= chain < CHAINS or position != len(chains[chain]):
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[chain].append(name)
    for index, chain in enumerate(chains):
        if not chain:
            fail(f"{path}: chain {index} is empty")
    return chains


def escaped(name):
    return "\\" + name + " "


def write_include(path, chains, macros):
    shift = max(len(chain) for chain in chains)
    lines = [
        f"localparam integer CHAINS = {CHAINS};",
        f"localparam integer SHIFT = {shift};",
        f"integer chain_length [0:{CHAINS - 1}];",
        f"reg chain_bits [0:{CHAINS - 1}][0:{2 * shift + 33}];",
        "initial begin",
    ]
    lines += [f"  chain_length[{i}] = {len(chain)};" for i, chain in enumerate(chains)]
    lines += ["end", "", "task check_cells;", "  input integer edges;", "  begin"]
    for i, chain in enumerate(chains):
        for position, name in enumerate(chain):
            expected = f"chain_bits[{i}][edges-{position + 1}]"
            lines.append(
                f"    if (dut.{escaped(name)}.Q !== {expected}) begin"
                f" if (errors < 20) $display(\"FAIL chain {i} position {position}"
                f" {name} holds %b, expected %b\", dut.{escaped(name)}.Q, {expected});"
                f" errors = errors + 1; end")
    lines += ["  end", "endtask", ""]
    # The macro models print every access, and shift toggles their selects
    lines += [f"defparam dut.{escaped(name)}.VERBOSE = 0;" for name in macros]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def macro_model(path, work):
    """Icarus 13 refuses the OpenRAM models, which read mem before declaring
    it, so a copy with the declaration moved ahead of the first use is
    compiled instead."""
    with open(path) as handle:
        text = handle.read()
    declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
    if not declaration:
        fail(f"{path}: memory declaration not found")
    text = text.replace(declaration.group(0), "")
    anchor = text.index("  reg  csb0_reg;")
    text = text[:anchor] + declaration.group(0) + text[anchor:]
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    with open(args.netlist) as handle:
        netlist = handle.read()
    macros = re.findall(r"^\s*sky130_sram_\w+\s+\\?(\S+)\s*\(", netlist, re.M)
    os.makedirs(args.work, exist_ok=True)
    write_include(os.path.join(args.work, "scan_chains.vh"), chains, macros)

    pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
    cells = f"{pdk}/sky130_fd_sc_hd/verilog"
    used = sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s", netlist, re.M)))
    models = [macro_model(f"{pdk}/sky130_sram_macros/verilog/{name}.v", args.work) for name in used]
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", args.work,
        "-s", "scan_shift_tb", "-o", binary,
        os.path.join(ROOT, "tests", "scan_shift_tb.v"), args.netlist,
        f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v",
    ] + models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode:
        print("\n".join((result.stdout + result.stderr).splitlines()[:30]))
        fail("iverilog could not compile the bench")

    result = subprocess.run(["vvp", "-n", binary, f"+seed={args.seed}"],
                            capture_output=True, text=True)
    with open(os.path.join(args.work, "scan_shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    report = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL)", line)]
    print("\n".join(report))
    lengths = " ".join(str(len(chain)) for chain in chains)
    if result.returncode or not report or report[-1].startswith("FAIL") \
            or not report[-1].startswith("PASS"):
        fail(f"shift of chains {lengths}")
    print(f"scan_shift_check: PASS chains {lengths}")


if __name__ == "__main__":
    main()
