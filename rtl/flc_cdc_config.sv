// Four-phase handshake that carries the configuration word from hclk to pix_clk.
module flc_cdc_config
  import flc_pkg::*;
(
  // fabric side
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    prst_in_h_n,      // pixel reset seen in hclk
  input  logic    prst_clear_h_n,   // the same, asserted on hclk edges
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t cfg_regs,         // restart_toggle is not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic    commit,
  input  logic    restart_req,
  output logic    update_busy,
  output logic    restart_pending,

  // pixel side
  input  logic    pix_clk,
  input  logic    pix_rst_sync_n,
  input  logic    hrst_clear_pix_n, // fabric reset seen in pix_clk, asserted on its edges
  output config_t cfg_word,
  output logic    cfg_new
);

  // FABRIC HALF

  logic    running;
  logic    send_pending;
  logic    restart_wanted;
  logic    request;
  logic    ack_sync;
  logic    load;
  config_t held;

  // Loads wait for a clock edge out of reset, so that restart_wanted, which only hresetn
  // clears, is not consumed while the pixel domain is in reset
  assign load = running & send_pending & !request & !ack_sync;

  // Reset sets the pending flag, so a word goes out after either reset ends.
  // The pixel reset clears this half on a clock edge, so that load never
  // falls between edges and the held word is loaded whole or not at all.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      running <= 1'b0;
      send_pending <= 1'b1;
      request <= 1'b0;
    end else if (!prst_clear_h_n) begin
      running <= 1'b0;
      send_pending <= 1'b1;
      request <= 1'b0;
    end else begin
      running <= 1'b1;
      send_pending <= commit | (send_pending & !load);
      request <= load | (request & !ack_sync);
    end
  end

  // A request in the load cycle belongs to the next word
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      restart_wanted <= 1'b0;
    end else begin
      restart_wanted <= restart_req | (restart_wanted & !load);
    end
  end

  // Held word has no reset and changes only while request and acknowledge are low
  always_ff @(posedge hclk) begin
    if (load) begin
      held <= cfg_regs;
      held.restart_toggle <= held.restart_toggle ^ restart_wanted;
    end
  end

  // The pixel reset shows at once, ahead of its clear two edges later
  assign update_busy = send_pending | request | !prst_in_h_n;
  assign restart_pending = restart_wanted;

  // PIXEL HALF

  logic request_sync;
  logic ack;
  logic capture;

  // The fabric reset clears this half on a pix_clk edge, so that capture, the
  // load enable of cfg_word, never falls between edges and no word is mixed
  flc_sync u_request_sync (
    .clk     (pix_clk),
    .rst_n   (pix_rst_sync_n),
    .clear_n (hrst_clear_pix_n),
    .d       (request),
    .q       (request_sync)
  );

  assign capture = request_sync & !ack;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      ack <= 1'b0;
    end else if (!hrst_clear_pix_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync;
    end
  end

  // A word captured as the fabric reset begins is still announced
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      cfg_new <= 1'b0;
    end else begin
      cfg_new <= capture;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (capture) begin
      cfg_word <= held;
    end
  end

  // ACKNOWLEDGE BACK TO FABRIC

  flc_sync u_ack_sync (
    .clk     (hclk),
    .rst_n   (hresetn),
    .clear_n (prst_clear_h_n),
    .d       (ack),
    .q       (ack_sync)
  );

endmodule
