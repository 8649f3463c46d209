// Petrel-FLC zone-adaptive flicker corrector, top level.
module flc
  import flc_pkg::*;
(
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [23:0] pix_in_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [23:0] pix_out_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic pix_rst_sync_n;
  logic hrst_in_pix_n;   // fabric reset seen in pix_clk
  logic prst_in_h_n;     // pixel reset seen in hclk
  logic hrst_clear_pix_n;
  logic prst_clear_h_n;

  flc_reset_sync u_pix_rst (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  flc_reset_sync u_hrst_pix (
    .clk       (pix_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hrst_in_pix_n)
  );

  flc_reset_sync u_prst_h (
    .clk       (hclk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (prst_in_h_n)
  );

  // Copies of the other domain's reset that assert on a clock edge. They clear
  // the handshake halves, whose flops enable loads of registers that the other
  // reset leaves alone, so that no such load enable falls between edges.
  flc_sync u_hrst_clear_pix (
    .clk     (pix_clk),
    .rst_n   (pix_rst_sync_n),
    .clear_n (1'b1),
    .d       (hrst_in_pix_n),
    .q       (hrst_clear_pix_n)
  );

  flc_sync u_prst_clear_h (
    .clk     (hclk),
    .rst_n   (hresetn),
    .clear_n (1'b1),
    .d       (prst_in_h_n),
    .q       (prst_clear_h_n)
  );

  // FABRIC SIDE
  config_t cfg_regs;
  logic    commit;
  logic    restart_req;
  logic    update_busy;
  logic    restart_pending;
  logic    st_valid;
  status_t st_word;
  logic    prst_active;

  flc_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (hsize),
    .hwrite          (hwrite),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .cfg_regs        (cfg_regs),
    .commit          (commit),
    .restart_req     (restart_req),
    .update_busy     (update_busy),
    .restart_pending (restart_pending),
    .st_valid        (st_valid),
    .st_word         (st_word),
    .prst_active     (prst_active)
  );

  // CROSSINGS
  config_t cfg_word;
  logic    cfg_new;
  logic    status_send;
  logic    status_lock;
  logic    stream_error;
  logic [15:0] f_next;

  flc_cdc_config u_cdc_config (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .prst_in_h_n     (prst_in_h_n),
    .prst_clear_h_n  (prst_clear_h_n),
    .cfg_regs        (cfg_regs),
    .commit          (commit),
    .restart_req     (restart_req),
    .update_busy     (update_busy),
    .restart_pending (restart_pending),
    .pix_clk         (pix_clk),
    .pix_rst_sync_n  (pix_rst_sync_n),
    .hrst_clear_pix_n (hrst_clear_pix_n),
    .cfg_word        (cfg_word),
    .cfg_new         (cfg_new)
  );

  flc_cdc_status u_cdc_status (
    .pix_clk        (pix_clk),
    .pix_rst_sync_n (pix_rst_sync_n),
    .hrst_in_pix_n  (hrst_in_pix_n),
    .hrst_clear_pix_n (hrst_clear_pix_n),
    .status_send    (status_send),
    .status_lock    (status_lock),
    .status_freq    (f_next),
    .stream_error   (stream_error),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .prst_clear_h_n (prst_clear_h_n),
    .st_valid       (st_valid),
    .st_word        (st_word),
    .prst_active    (prst_active)
  );

  // PIXEL INPUT
  logic        st_valid_pix;
  logic        st_sof;
  logic        st_sol;
  logic [23:0] st_data;
  logic [10:0] st_row;
  logic        frame_start;
  logic        restart;
  logic        walk_start;
  logic        pair_start;
  logic [6:0]  set_width;
  logic [3:0]  set_avg;
  logic [15:0] set_kp;
  logic [15:0] set_ki;
  logic [15:0] set_init_freq;
  logic        set_bypass;
  logic        set_green;
  logic [10:0] line_pairs;
  logic [11:0] line_period;
  logic        frame_end;
  logic [9:0]  frame_pairs;
  logic        frame_abort;
  logic        walk_busy;
  logic        walk_waiting;
  logic        walk_due;

  // A sof is refused while a walk waits for the old frame's pair or runs
  assign walk_due = walk_busy | walk_waiting;

  flc_pixel_in u_pixel_in (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_sol    (pix_in_sol),
    .pix_in_data   (pix_in_data),
    .cfg_word      (cfg_word),
    .cfg_new       (cfg_new),
    .hrst_in_pix_n (hrst_clear_pix_n),
    .walk_due      (walk_due),
    .st_valid      (st_valid_pix),
    .st_sof        (st_sof),
    .st_sol        (st_sol),
    .st_data       (st_data),
    .st_row        (st_row),
    .frame_start   (frame_start),
    .restart       (restart),
    .walk_start    (walk_start),
    .pair_start    (pair_start),
    .set_width     (set_width),
    .set_avg       (set_avg),
    .set_kp        (set_kp),
    .set_ki        (set_ki),
    .set_init_freq (set_init_freq),
    .set_bypass    (set_bypass),
    .set_green     (set_green),
    .line_pairs    (line_pairs),
    .line_period   (line_period),
    .frame_end     (frame_end),
    .frame_pairs   (frame_pairs),
    .frame_abort   (frame_abort),
    .stream_error  (stream_error)
  );

  // ZONE STATISTICS
  logic        zev_valid;
  logic [4:0]  zev_zone;
  logic [17:0] zev_sum;

  flc_zone_stats u_zone_stats (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .st_valid  (st_valid_pix),
    .st_sol    (st_sol),
    .st_data   (st_data),
    .st_odd    (st_row[0]),
    .set_width (set_width),
    .set_green (set_green),
    .zev_valid (zev_valid),
    .zev_zone  (zev_zone),
    .zev_sum   (zev_sum)
  );

  // ESTIMATION
  logic signed [15:0] nco_sin [HARMONICS];
  logic signed [15:0] nco_cos [HARMONICS];
  logic        [1:0]  nco_set;
  logic        [15:0] nco_word;
  logic               pair_done;
  logic               pair_draining;

  flc_nco u_nco (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .frame_start   (frame_start),
    .restart       (restart),
    .set_init_freq (set_init_freq),
    .f_next        (f_next),
    .pair_start    (pair_start),
    .pair_done     (pair_done),
    .pair_draining (pair_draining),
    .nco_sin       (nco_sin),
    .nco_cos       (nco_cos),
    .nco_set       (nco_set),
    .nco_word      (nco_word)
  );

  logic        [7:0]  walk_addr;
  logic               rz_valid;
  logic        [4:0]  rz_zone;
  logic               rz_unit;
  logic signed [31:0] rz_i [HARMONICS];
  logic signed [31:0] rz_q [HARMONICS];
  logic               ps_valid;
  logic signed [36:0] ps_si;
  logic signed [36:0] ps_sq;
  logic        [5:0]  ps_count;

  flc_demod u_demod (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .zev_valid   (zev_valid),
    .zev_zone    (zev_zone),
    .zev_sum     (zev_sum),
    .nco_sin     (nco_sin),
    .nco_cos     (nco_cos),
    .set_width   (set_width),
    .set_avg     (set_avg),
    .frame_start (frame_start),
    .walk_start  (walk_start),
    .pair_draining (pair_draining),
    .walk_waiting (walk_waiting),
    .walk_busy   (walk_busy),
    .walk_addr   (walk_addr),
    .rz_valid    (rz_valid),
    .rz_zone     (rz_zone),
    .rz_unit     (rz_unit),
    .rz_i        (rz_i),
    .rz_q        (rz_q),
    .ps_valid    (ps_valid),
    .ps_si       (ps_si),
    .ps_sq       (ps_sq),
    .ps_count    (ps_count)
  );

  logic               sm_valid;
  logic        [2:0]  sm_index;
  logic        [4:0]  sm_zone;
  logic               sm_unit;
  logic signed [31:0] sm_word;
  logic               node_pending;
  logic        [1:0]  node_set;
  logic        [4:0]  node_zone;
  logic        [14:0] node_data;
  logic               node_taken;
  logic               nr_en;
  logic               nr_hold;
  logic        [1:0]  nr_set;
  logic        [4:0]  nr_zone;
  logic        [14:0] nr_node;

  flc_smoother u_smoother (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .rz_valid     (rz_valid),
    .rz_zone      (rz_zone),
    .rz_unit      (rz_unit),
    .rz_i         (rz_i),
    .rz_q         (rz_q),
    .walk_busy    (walk_busy),
    .walk_addr    (walk_addr),
    .sm_valid     (sm_valid),
    .sm_index     (sm_index),
    .sm_zone      (sm_zone),
    .sm_unit      (sm_unit),
    .sm_word      (sm_word),
    .node_pending (node_pending),
    .node_set     (node_set),
    .node_zone    (node_zone),
    .node_data    (node_data),
    .node_taken   (node_taken),
    .nr_en        (nr_en),
    .nr_hold      (nr_hold),
    .nr_set       (nr_set),
    .nr_zone      (nr_zone),
    .nr_node      (nr_node)
  );

  flc_gain u_gain (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .sm_valid     (sm_valid),
    .sm_index     (sm_index),
    .sm_zone      (sm_zone),
    .sm_unit      (sm_unit),
    .sm_word      (sm_word),
    .nco_sin      (nco_sin),
    .nco_cos      (nco_cos),
    .nco_set      (nco_set),
    .node_pending (node_pending),
    .node_set     (node_set),
    .node_zone    (node_zone),
    .node_data    (node_data),
    .node_taken   (node_taken),
    .pair_done    (pair_done)
  );

  flc_freq_tracker u_freq_tracker (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .ps_valid      (ps_valid),
    .ps_si         (ps_si),
    .ps_sq         (ps_sq),
    .ps_count      (ps_count),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .frame_pairs   (frame_pairs),
    .frame_abort   (frame_abort),
    .restart       (restart),
    .walk_start    (walk_start),
    .set_init_freq (set_init_freq),
    .set_kp        (set_kp),
    .set_ki        (set_ki),
    .f_next        (f_next),
    .lock          (status_lock),
    .status_send   (status_send)
  );

  // LINE STORE AND CORRECTION
  logic        rd_valid;
  logic        rd_sof;
  logic        rd_sol;
  logic        rd_odd;
  logic [6:0]  rd_width;
  logic        rd_bypass;
  logic [23:0] rd_data;

  flc_line_delay u_line_delay (
`ifdef USE_POWER_PINS
    .vccd1       (vccd1),
    .vssd1       (vssd1),
`endif
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .st_valid    (st_valid_pix),
    .st_sof      (st_sof),
    .st_sol      (st_sol),
    .st_data     (st_data),
    .st_row      (st_row),
    .frame_end   (frame_end),
    .line_period (line_period),
    .line_pairs  (line_pairs),
    .set_width   (set_width),
    .set_bypass  (set_bypass),
    .rd_valid    (rd_valid),
    .rd_sof      (rd_sof),
    .rd_sol      (rd_sol),
    .rd_odd      (rd_odd),
    .rd_width    (rd_width),
    .rd_bypass   (rd_bypass),
    .rd_data     (rd_data)
  );

  flc_correct u_correct (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .rd_valid      (rd_valid),
    .rd_sof        (rd_sof),
    .rd_sol        (rd_sol),
    .rd_odd        (rd_odd),
    .rd_width      (rd_width),
    .rd_bypass     (rd_bypass),
    .rd_data       (rd_data),
    .frame_start   (frame_start),
    .nr_en         (nr_en),
    .nr_hold       (nr_hold),
    .nr_set        (nr_set),
    .nr_zone       (nr_zone),
    .nr_node       (nr_node),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data)
  );

  // SCAN
  // The flow stitches the chains and drives scan_out
  assign scan_out = 8'd0;

endmodule
