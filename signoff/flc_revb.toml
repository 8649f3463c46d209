include = "signoff/flc_revb.limits.toml"
name = "flc_revb"
design = "design.json"
patience = 4

# Rev B is judged on its own build folder, against rev A's routed database
[vars]
start = "flc"
build = "flc_revb"

# Equivalence is proved against rev A's final netlist
[files]
synth = "build/$start/final.v"
odb = "build/$build/final.odb"
gds = "build/$build/final.gds"

# FROZEN
# The clock tree, macros, pins, power grid and outline stay as rev A routed
# them. Only sizes, buffers and like-pin swaps may change the logic. The
# supply straps are on met5 and its vias alone, and scripts/check_eco.py
# compares the macros and the whole grid.
[frozen]
start = "build/$start/final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "rev B is a timing ECO on rev A's routed database"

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
# Rev B's margins are read over rev A's constraints
[[mode]]
name = "func"
sdc = ["flow/flc_func.sdc", "eco/flc_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/flc_shift.sdc", "eco/flc_revb_shift.sdc"]

# SCAN
# Rev A's final netlist, the reference here, has the chains already, so
# equivalence compares them too
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are added by rev A's flow after synthesis, and the rev B ECO keeps them"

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

# INTERFACE TIES
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave always answers with zero wait states and an OKAY response"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every access acts on a whole 32-bit register, so hsize and haddr[1:0] are not decoded, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.ack_reg", "u_cdc_config.request_reg", "u_cdc_status.ack_reg", "u_cdc_status.request_reg"]
gated_by = ["u_hrst_clear_pix.q_reg", "u_prst_clear_h.q_reg"]
reason = "request and acknowledge of the two four-phase handshakes, each into a two-stage synchronizer that the other domain's reset clears on a clock edge"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_rst.stages[*]_reg", "u_prst_h.stages[*]_reg"]
modes = ["func"]
reason = "the pixel reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hrst_pix.stages[*]_reg"]
modes = ["func"]
reason = "the fabric reset is released in the pixel domain through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.held[*]_reg"]
to = ["cfg_word[*]_reg"]
reason = "the held configuration word changes only while request and acknowledge are both low, and the pixel side loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["st_word[*]_reg"]
to = ["irq_reg", "u_ahb_regs.irq_status[*]_reg", "u_ahb_regs.lock_reg", "u_ahb_regs.stream_error_reg", "u_ahb_regs.track_freq[*]_reg"]
reason = "the status word is held by the pixel side during its handshake, and the fabric side loads it on its synchronized request"
