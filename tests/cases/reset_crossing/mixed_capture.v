// Configuration capture whose handshake flops the fabric reset clears asynchronously
module mixed_capture (pix_clk, hclk, hresetn, pix_rst_n, request, held, word);
  input pix_clk;
  input hclk;
  input hresetn;
  input pix_rst_n;
  input request;
  input [1:0] held;
  output [1:0] word;
  wire \u_hrst_pix.stages[0] ;
  wire hrst_in_pix_n;
  wire pixel_rst_n;
  wire \u_request_sync.first_stage ;
  wire request_sync;
  wire ack;
  wire ack_n;
  wire capture;
  wire _0_;
  wire _1_;
  wire \u_ack_sync.first_stage ;
  wire ack_sync;
  sky130_fd_sc_hd__dfrtp_1 \u_hrst_pix.stages[0]_reg  (
    .CLK(pix_clk),
    .D(hresetn),
    .Q(\u_hrst_pix.stages[0] ),
    .RESET_B(hresetn)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_hrst_pix.stages[1]_reg  (
    .CLK(pix_clk),
    .D(\u_hrst_pix.stages[0] ),
    .Q(hrst_in_pix_n),
    .RESET_B(hresetn)
  );
  sky130_fd_sc_hd__and2_1 _2_ (
    .A(pix_rst_n),
    .B(hrst_in_pix_n),
    .X(pixel_rst_n)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_request_sync.first_stage_reg  (
    .CLK(pix_clk),
    .D(request),
    .Q(\u_request_sync.first_stage ),
    .RESET_B(pixel_rst_n)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_request_sync.q_reg  (
    .CLK(pix_clk),
    .D(\u_request_sync.first_stage ),
    .Q(request_sync),
    .RESET_B(pixel_rst_n)
  );
  sky130_fd_sc_hd__dfrtp_1 ack_reg (
    .CLK(pix_clk),
    .D(request_sync),
    .Q(ack),
    .RESET_B(pixel_rst_n)
  );
  sky130_fd_sc_hd__inv_1 _3_ (
    .A(ack),
    .Y(ack_n)
  );
  sky130_fd_sc_hd__and2_1 _4_ (
    .A(request_sync),
    .B(ack_n),
    .X(capture)
  );
  sky130_fd_sc_hd__mux2_1 _5_ (
    .A0(word[0]),
    .A1(held[0]),
    .S(capture),
    .X(_0_)
  );
  sky130_fd_sc_hd__mux2_1 _6_ (
    .A0(word[1]),
    .A1(held[1]),
    .S(capture),
    .X(_1_)
  );
  sky130_fd_sc_hd__dfxtp_1 \word[0]_reg  (
    .CLK(pix_clk),
    .D(_0_),
    .Q(word[0])
  );
  sky130_fd_sc_hd__dfxtp_1 \word[1]_reg  (
    .CLK(pix_clk),
    .D(_1_),
    .Q(word[1])
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ack_sync.first_stage_reg  (
    .CLK(hclk),
    .D(ack),
    .Q(\u_ack_sync.first_stage ),
    .RESET_B(hresetn)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ack_sync.q_reg  (
    .CLK(hclk),
    .D(\u_ack_sync.first_stage ),
    .Q(ack_sync),
    .RESET_B(hresetn)
  );
endmodule
