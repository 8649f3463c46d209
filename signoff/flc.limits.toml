kind = "block"
kit = "sky130hd"
cells = 74000                  # ceiling: twice the planned 37,000

[limits]
ir_drop_pct = 2                # static, each rail

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0    # estimate, typical-only model
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0   # estimate, typical-only model

[timing]
max_slew_ns = 1.5              # data nets; clock nets 0.5 ns in the SDC

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 13.333             # 75 MHz
uncertainty_ns = [0.04, 0.4]   # hold 40 ps, setup 3%

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.04, 0.6]

[[timing.clock]]
name = ["pix_clk", "hclk"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.04, 1.2]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata"]
modes = ["func", "shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func", "shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_pixel_rate_mps"
min = 150                      # Mpixel/s, two pixels a cycle

[[goal]]
figure = "die_area_um2"
max = 2296630                  # 1916.92 x 1198.08 um, 1.6:1 at 48% on the frozen RTL
