// Shifts random bits through every scan chain of a flc netlist and checks the cells and scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  reg         pix_clk = 1'b0;
  reg         hclk = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;
  integer     errors = 0;
  integer     edges = 0;
  integer     chain, bit_index;

  // written from the chain file: CHAINS, SHIFT, chain_length[], chain_bits[][]
  // and the task check_cells
  `include "scan_chains.vh"

  flc dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (1'b1),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_data   (24'h000000),
    .pix_out_valid (),
    .pix_out_sof   (),
    .pix_out_sol   (),
    .pix_out_data  (),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'h000),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hready        (1'b1),
    .hwdata        (32'h00000000),
    .hrdata        (),
    .hreadyout     (),
    .hresp         (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT CLOCKS, 40 NS
  always #20 pix_clk = ~pix_clk;
  always #20 hclk = ~hclk;

  // STIMULUS AND CHECKS
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the shift edge.
  initial begin
    if (!$value$plusargs("seed=%d", bit_index)) bit_index = 1;
    void'($urandom(bit_index));
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (bit_index = 0; bit_index <= 2*SHIFT+33; bit_index = bit_index + 1)
        chain_bits[chain][bit_index] = $urandom % 2;

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = chain_bits[chain][0];

    repeat (2*SHIFT + 33) begin
      @(posedge pix_clk);
      edges = edges + 1;
      @(negedge pix_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (edges >= chain_length[chain]
            && scan_out[chain] !== chain_bits[chain][edges - chain_length[chain]]) begin
          if (errors < 20)
            $display("FAIL scan_out[%0d] after %0d edges is %b, expected %b", chain, edges,
                     scan_out[chain], chain_bits[chain][edges - chain_length[chain]]);
          errors = errors + 1;
        end
        scan_in[chain] = chain_bits[chain][edges];
      end
      // A random bit matches a wrong cell half the time, so every cell is
      // read on 32 edges.
      if (edges >= SHIFT && edges < SHIFT + 32) check_cells(edges);
    end

    if (errors == 0)
      $display("PASS %0d chains, %0d edges, lengths checked at scan_out and every cell", CHAINS, edges);
    else
      $display("FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
