// Phasor store: OpenRAM 256x32 macro on port 0 with its read capture flop.
module flc_sram_256x32 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  logic        clk,
  input  logic        csb0,    // active low
  input  logic        web0,    // write, active low
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0_q
);

  logic [31:0] dout0;

  // Port 1 is unused; its clock is tied low to keep it off the clock tree.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // Read data arrives after the falling edge and is taken at the next rising one
  always_ff @(posedge clk)
    dout0_q <= dout0;

endmodule
