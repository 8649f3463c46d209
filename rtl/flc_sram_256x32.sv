// Phasor store: OpenRAM 256x32 macro with the read capture flops of its ports.
module flc_sram_256x32 #(
  parameter bit READ_PORT = 1'b0   // port 1 reads 15-bit halves
) (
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
  output logic [31:0] dout0_q,
  input  logic        csb1,    // read select, active low
  input  logic [7:0]  addr1,
  input  logic        upper1,  // take bits 30:16 instead of 14:0
  output logic [14:0] dout1_q
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        clk1;
  logic        csb1_pin;
  logic [7:0]  addr1_pin;

  // An unused port 1 has its clock tied low to keep it off the clock tree
  if (READ_PORT) begin : g_read
    assign clk1 = clk;
    assign csb1_pin = csb1;
    assign addr1_pin = addr1;
  end else begin : g_tied
    assign clk1 = 1'b0;
    assign csb1_pin = 1'b1;
    assign addr1_pin = 8'd0;
  end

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
    .clk1   (clk1),
    .csb1   (csb1_pin),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

  // Read data arrives after the falling edge and is taken at the next rising one
  always_ff @(posedge clk)
    dout0_q <= dout0;

  // PORT 1 CAPTURE
  // The half is chosen ahead of the capture, so that only 15 nets leave the
  // flops beside the dout1 pins. Keep the select and the flops there.
  if (READ_PORT) begin : g_capture
    logic upper_q;

    always_ff @(posedge clk) begin
      upper_q <= upper1;
      dout1_q <= upper_q ? dout1[30:16] : dout1[14:0];
    end
  end else begin : g_no_capture
    assign dout1_q = 15'd0;
  end

  // A write and a read of one word in the same cycle leave the read undefined
  same_word : assert property (@(posedge clk) !(!csb0 && !web0 && !csb1_pin && addr0 == addr1_pin))
    else $error("port 0 writes and port 1 reads word %0d in the same cycle", addr0);

endmodule
