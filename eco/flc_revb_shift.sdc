# REV B MARGINS
# Read after flow/flc_shift.sdc, whose clocks, budgets and exceptions stand.
# Aging takes 20 ps more hold margin on both shift clocks, and the data slew
# limit drops to 1.0 ns. Clock nets keep the 0.5 ns set there.
set_clock_uncertainty -hold 0.06 [get_clocks {pix_clk hclk}]
set_max_transition 1.0 [current_design]
