import sys
import tomllib

config, mode = sys.argv[1], sys.argv[2]
with open(config, "rb") as source:
    modes = {entry["name"]: entry for entry in tomllib.load(source).get("mode", [])}
if mode not in modes:
    sys.exit(f"mode_sdc: {config} has no mode {mode}")

# The views are written without sign-off's variables, so a mode that needs
# them cannot be handed off this way
if modes[mode].get("vars"):
    sys.exit(f"mode_sdc: mode {mode} of {config} sets vars, which the views do not pass")
print(" ".join(modes[mode]["sdc"]))
