// Four-state check that no control output of flc is unknown after reset.
`timescale 1ns/1ps
module four_state_tb;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_sol;
  wire  [23:0] pix_out_data;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  integer unknown = 0;
  integer cycle;

  always #6.6665 pix_clk = !pix_clk;
  always #10 hclk = !hclk;

  flc dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_data   (24'd0),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hready        (1'b1),
    .hwdata        (32'd0),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Every control output must be known from the first edge after reset and
  // stay known while the block idles, the walk runs and the words cross
  initial begin
    #100;
    pix_rst_n = 1'b1;
    hresetn = 1'b1;
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(posedge pix_clk);
      #1;
      if ((^{pix_out_valid, pix_out_sof, pix_out_sol, hreadyout, hresp, irq}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("unknown control output at %0t: valid %b sof %b sol %b hreadyout %b hresp %b irq %b (%b)",
                                   $time, pix_out_valid, pix_out_sof, pix_out_sol, hreadyout, hresp, irq,
                                   {pix_out_valid, pix_out_sof, pix_out_sol, hreadyout, hresp, irq});
      end
    end
    if (unknown == 0) $display("FOUR STATE PASS: no unknown control output in 2000 cycles after reset");
    else $display("FOUR STATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
