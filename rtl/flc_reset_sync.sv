// Reset synchronizer with asynchronous assertion and two-stage release.
module flc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan drives both domain resets straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
