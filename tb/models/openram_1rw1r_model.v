// Quiet simulation model of a kit OpenRAM 1rw1r macro, with its read timing.
`timescale 1ns/1ps
// A scan shift drives every RAM pin from the chains, so a bench turns the
// collision check off around one.
package openram_model_pkg;
  bit collision_check = 1'b1;
endpackage

module openram_1rw1r_model #(
  parameter ADDRESS_BITS = 8,
  parameter DATA_BITS = 32,
  parameter MASK_BITS = 4
) (
  input                          clk0,
  input                          csb0,
  input                          web0,
  input      [MASK_BITS-1:0]     wmask0,
  input      [ADDRESS_BITS-1:0]  addr0,
  input      [DATA_BITS-1:0]     din0,
  output reg [DATA_BITS-1:0]     dout0,
  input                          clk1,
  input                          csb1,
  input      [ADDRESS_BITS-1:0]  addr1,
  output reg [DATA_BITS-1:0]     dout1
);

  reg [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS) - 1];

  reg                     port0_select;
  reg                     port0_write;
  reg [MASK_BITS-1:0]     port0_mask;
  reg [ADDRESS_BITS-1:0]  port0_address;
  reg [DATA_BITS-1:0]     port0_data;
  reg                     port1_select;
  reg [ADDRESS_BITS-1:0]  port1_address;

  integer lane;

  // INPUT REGISTERS
  // Read data is unknown from 1 ns after every rising edge until 3 ns after
  // the falling edge of a read, as in the macro, so an early capture fails.
  always @(posedge clk0) begin
    port0_select = !csb0;
    port0_write = !web0;
    port0_mask = wmask0;
    port0_address = addr0;
    port0_data = din0;
    dout0 <= #1 {DATA_BITS{1'bx}};
  end

  always @(posedge clk1) begin
    port1_select = !csb1;
    port1_address = addr1;
    dout1 <= #1 {DATA_BITS{1'bx}};
  end

  // COLLISION
  // The kit's model warns when both ports take one address at an edge. Here it
  // is an error, so that a bench run fails on it. Before the first reset the
  // select registers hold random values, so the check starts once port 0 has
  // been deselected at four edges in a row, as every reset of the block does.
  integer idle_edges = 0;

  always @(posedge clk0) begin
    if (csb0 && idle_edges < 4) idle_edges = idle_edges + 1;
    else if (!csb0 && idle_edges < 4) idle_edges = 0;
  end

  always @(posedge clk1) begin
    if (openram_model_pkg::collision_check && idle_edges >= 4 && !csb0 && !web0 && !csb1 && addr0 == addr1)
      $error("%m: port 0 writes and port 1 reads address %0d at one edge", addr0);
  end

  // WRITE AND READ ON THE FALLING EDGE
  always @(negedge clk0) begin
    if (port0_select && port0_write) begin
      for (lane = 0; lane < MASK_BITS; lane = lane + 1) begin
        if (port0_mask[lane]) memory[port0_address][lane*8 +: 8] = port0_data[lane*8 +: 8];
      end
    end
    if (port0_select && !port0_write) dout0 <= #3 memory[port0_address];
  end

  always @(negedge clk1) begin
    if (port1_select) dout1 <= #3 memory[port1_address];
  end

endmodule
