// Line store byte lane: OpenRAM 1024x8 macro with its read capture flop.
module flc_sram_1024x8 (
`ifdef USE_POWER_PINS
  inout  wire       vccd1,
  inout  wire       vssd1,
`endif
  input  logic       clk,
  input  logic       csb0,    // write select, active low
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  input  logic       csb1,    // read select, active low
  input  logic [9:0] addr1,
  output logic [7:0] dout1_q
);

  logic [7:0] dout1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // The macro drives dout1 after the falling edge, so the next rising edge
  // takes it. Keep this flop beside the dout pins.
  always_ff @(posedge clk)
    dout1_q <= dout1;

endmodule
