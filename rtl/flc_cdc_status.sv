// Four-phase handshake that carries the tracker status from pix_clk to hclk.
module flc_cdc_status
  import flc_pkg::*;
(
  // pixel side
  input  logic        pix_clk,
  input  logic        pix_rst_sync_n,
  input  logic        hrst_in_pix_n,   // fabric reset seen in pix_clk
  input  logic        hrst_clear_pix_n, // the same, asserted on pix_clk edges
  input  logic        status_send,
  input  logic        status_lock,
  input  logic [15:0] status_freq,
  input  logic        stream_error,

  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        prst_clear_h_n,  // pixel reset seen in hclk, asserted on its edges
  output logic        st_valid,
  output status_t     st_word,
  output logic        prst_active
);

  // PIXEL HALF

  logic    running;
  logic    send_pending;
  logic    resend;
  logic    error_pending;
  logic    request;
  logic    ack_sync;
  logic    load;
  status_t held;

  // Loads wait for a clock edge out of both resets, so that pending events survive a fabric reset
  assign load = running & (send_pending | resend) & !request & !ack_sync;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      send_pending <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      send_pending <= status_send | stream_error | (send_pending & !load);
      error_pending <= stream_error | (error_pending & !load);
    end
  end

  // Only the fabric reset owes the fabric a fresh status, so the pixel reset
  // leaves this flag alone. Its asynchronous set can load a mixed word, which
  // is never sent: the fabric half is in reset until after the clear below
  // has dropped the request, and the flag stays set until a load after it.
  always_ff @(posedge pix_clk or negedge hrst_in_pix_n) begin
    if (!hrst_in_pix_n) begin
      resend <= 1'b1;
    end else begin
      resend <= resend & !load;
    end
  end

  // The fabric reset clears this half on a pix_clk edge
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      running <= 1'b0;
      request <= 1'b0;
    end else if (!hrst_clear_pix_n) begin
      running <= 1'b0;
      request <= 1'b0;
    end else begin
      running <= 1'b1;
      request <= load | (request & !ack_sync);
    end
  end

  // Held word has no reset and changes only while request and acknowledge are low
  always_ff @(posedge pix_clk) begin
    if (load) begin
      held.error <= error_pending;
      held.lock <= status_lock;
      held.freq <= status_freq;
    end
  end

  // FABRIC HALF

  logic request_sync;
  logic ack;

  // The pixel reset clears this half on an hclk edge, so that st_valid, the
  // load enable of the status registers, never falls between edges
  flc_sync u_request_sync (
    .clk     (hclk),
    .rst_n   (hresetn),
    .clear_n (prst_clear_h_n),
    .d       (request),
    .q       (request_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack <= 1'b0;
    end else if (!prst_clear_h_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync;
    end
  end

  // The register file captures the held word in the st_valid cycle
  assign st_valid = request_sync & !ack;
  assign st_word = held;
  assign prst_active = !prst_clear_h_n;

  // ACKNOWLEDGE BACK TO PIXEL DOMAIN

  flc_sync u_ack_sync (
    .clk     (pix_clk),
    .rst_n   (pix_rst_sync_n),
    .clear_n (hrst_clear_pix_n),
    .d       (ack),
    .q       (ack_sync)
  );

endmodule
