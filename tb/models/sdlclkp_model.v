// Behavioural model of the kit's integrated clock gating cell, for the
// project's own RTL benches: a latch open while CLK is low, then an AND.
module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
