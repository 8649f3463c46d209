import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Four-state Icarus run of a flc netlist: no control output may be unknown after reset.")
parser.add_argument("netlist")
parser.add_argument("--work", default="build/four_state")
parser.add_argument("--break-irq", action="store_true",
                    help="check a copy whose irq register has lost its reset and holds its own value")
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
netlist = arguments.netlist

# BAD INPUT
# The irq register keeps its unknown start value forever, which the run must catch
if arguments.break_irq:
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(sky130_fd_sc_hd__\w+ irq_reg \(.*?\.D\()([^)]*)(\).*?\.RESET_B\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>irq\g<3>1'b1\g<5>", text, count=1)
    if count != 1:
        sys.exit("four_state_check: no irq_reg with D and RESET_B in the netlist")
    netlist = os.path.join(arguments.work, "broken.v")
    with open(netlist, "w") as handle:
        handle.write(text)

# SIMULATION
models = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
binary = os.path.join(arguments.work, "sim")
compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary, "-s", "four_state_tb",
                   netlist, "tb/models/openram_1rw1r_model.v",
                   "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
                   os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
                   "tests/four_state_tb.sv"]
result = subprocess.run(compile_command, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stderr)
    sys.exit("four_state_check: the netlist does not compile in Icarus")

result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
print(result.stdout.strip())
verdicts = [line for line in result.stdout.splitlines() if line.startswith("FOUR STATE ")]
if len(verdicts) != 1:
    sys.exit("four_state_check: the run printed no verdict")
sys.exit(0 if verdicts[0].startswith("FOUR STATE PASS") else 1)
