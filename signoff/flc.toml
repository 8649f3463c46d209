include = "signoff/flc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flc/synth.v"
odb = "build/flc/final.odb"
gds = "build/flc/final.gds"

# MACROS
# The kit's models print every access, which makes a bench log of over 100 MB,
# so simulation uses quiet models with the same ports and read timing.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v", "tb/models/openram_1rw1r_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/openram_1rw1r_model.v"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/flc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/flc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# SCAN AND TEST PORT BUDGETS
# The specification's budgets for ports that the locked limits leave open
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["pix_rst_n"]
modes = ["shift"]
input_ns = [0.0, 11.0]

# SRAM PINS
# The macros' address and mask pins allow 40 ps of transition, which no cell
# meets at ss. Each is driven by its own inverter of drive 16 beside the pin
# and held to the SDC's limit.
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views allow 40 ps of transition on address and mask pins, which no sky130hd cell meets at ss"
