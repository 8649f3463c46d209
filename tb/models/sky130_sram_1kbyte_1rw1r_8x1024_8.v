// Simulation stand-in for the kit's sky130_sram_1kbyte_1rw1r_8x1024_8 macro.
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout              vccd1,
  inout              vssd1,
`endif
  input              clk0,
  input              csb0,
  input              web0,
  input  [0:0]       wmask0,
  input  [9:0]       addr0,
  input  [7:0]      din0,
  output [7:0]      dout0,
  input              clk1,
  input              csb1,
  input  [9:0]       addr1,
  output [7:0]      dout1
);

  openram_1rw1r_model #(
    .ADDRESS_BITS (10),
    .DATA_BITS    (8),
    .MASK_BITS    (1)
  ) u_model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
