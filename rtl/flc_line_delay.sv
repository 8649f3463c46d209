// Two-line store with the output row timing and the end-of-frame rows.
module flc_line_delay (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk,
  input  logic        rst_n,

  input  logic        st_valid,
  input  logic        st_sof,
  input  logic        st_sol,
  input  logic [23:0] st_data,
  input  logic [10:0] st_row,

  input  logic        frame_end,
  input  logic [11:0] line_period,
  input  logic [10:0] line_pairs,
  input  logic [6:0]  set_width,
  input  logic        set_bypass,

  output logic        rd_valid,
  output logic        rd_sof,
  output logic        rd_sol,
  output logic        rd_odd,
  output logic [6:0]  rd_width,
  output logic        rd_bypass,
  output logic [23:0] rd_data
);

  localparam int WRITE_STAGES = 5;   // middle-band stages, so writes start at s+9

  // Slot of the newest row, 0 for A and 1 for B. It toggles at every sol.
  logic slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot <= 1'b0;
    else if (st_valid & st_sol)
      slot <= ~slot;

  // WRITE PIPELINE
  logic        write_valid [WRITE_STAGES];
  logic        write_sol   [WRITE_STAGES];
  logic        write_slot  [WRITE_STAGES];
  logic [23:0] write_data  [WRITE_STAGES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < WRITE_STAGES; i++) begin
        write_valid[i] <= 1'b0;
        write_sol[i] <= 1'b0;
        write_slot[i] <= 1'b0;
      end
    end else begin
      write_valid[0] <= st_valid;
      write_sol[0] <= st_sol;
      write_slot[0] <= slot ^ st_sol;
      for (int i = 1; i < WRITE_STAGES; i++) begin
        write_valid[i] <= write_valid[i-1];
        write_sol[i] <= write_sol[i-1];
        write_slot[i] <= write_slot[i-1];
      end
    end

  always_ff @(posedge clk) begin
    write_data[0] <= st_data;
    for (int i = 1; i < WRITE_STAGES; i++)
      write_data[i] <= write_data[i-1];
  end

  logic        write_last_valid;
  logic        write_last_sol;
  logic        write_last_slot;
  logic [23:0] write_last_data;

  assign write_last_valid = write_valid[WRITE_STAGES-1];
  assign write_last_sol = write_sol[WRITE_STAGES-1];
  assign write_last_slot = write_slot[WRITE_STAGES-1];
  assign write_last_data = write_data[WRITE_STAGES-1];

  // BAND COPIES
  // Each slot's band takes the last stage straight into registers of its own,
  // so that no logic sits on a net between bands. Both copies load the same
  // value, and synthesis merges registers loaded alike unless they are kept.
  // The keep goes on the process, because synthesis honours it on register
  // cells and not on variables.
  logic        wr_valid_a;
  logic        wr_valid_b;
  logic        wr_sol_a;
  logic        wr_sol_b;
  logic        wr_slot_a;
  logic        wr_slot_b;
  logic [23:0] wr_data_a;
  logic [23:0] wr_data_b;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_valid_a <= 1'b0;
      wr_valid_b <= 1'b0;
      wr_sol_a <= 1'b0;
      wr_sol_b <= 1'b0;
      wr_slot_a <= 1'b0;
      wr_slot_b <= 1'b0;
    end else begin
      wr_valid_a <= write_last_valid;
      wr_valid_b <= write_last_valid;
      wr_sol_a <= write_last_sol;
      wr_sol_b <= write_last_sol;
      wr_slot_a <= write_last_slot;
      wr_slot_b <= write_last_slot;
    end

  (* keep *)
  always_ff @(posedge clk) begin
    wr_data_a <= write_last_data;
    wr_data_b <= write_last_data;
  end

  // PORT 0 REGISTERS PER SLOT
  logic        wr_csb_a;
  logic        wr_csb_b;
  logic [9:0]  wr_addr_a;
  logic [9:0]  wr_addr_b;
  logic [23:0] wr_din_a;
  logic [23:0] wr_din_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_csb_a <= 1'b1;
      wr_csb_b <= 1'b1;
    end else begin
      wr_csb_a <= ~(wr_valid_a & ~wr_slot_a);
      wr_csb_b <= ~(wr_valid_b & wr_slot_b);
    end

  always_ff @(posedge clk) begin
    if (wr_valid_a & ~wr_slot_a) begin
      wr_addr_a <= wr_sol_a ? 10'd0 : wr_addr_a + 10'd1;
      wr_din_a <= wr_data_a;
    end
    if (wr_valid_b & wr_slot_b) begin
      wr_addr_b <= wr_sol_b ? 10'd0 : wr_addr_b + 10'd1;
      wr_din_b <= wr_data_b;
    end
  end

  // ROW STARTS
  // Row r is read when row r+2 starts. Rows H-2 and H-1 start at the frame-end
  // decision and one line period later. The pixel input accepts no sof until
  // row H-1 has started, so the slot, row count, line length and settings are
  // still those of row H-1's frame when it starts.
  logic        row_go;
  logic        go_odd;
  logic        go_first;
  logic        go_slot;
  logic        last_pending;
  logic [11:0] last_timer;
  logic        last_go;

  assign last_go = last_pending & (last_timer == 12'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_go <= 1'b0;
      go_odd <= 1'b0;
      go_first <= 1'b0;
      go_slot <= 1'b0;
      last_pending <= 1'b0;
      last_timer <= 12'd0;
    end else begin
      row_go <= st_valid & st_sol & ~st_sof & (st_row[10:1] != 10'd0);
      go_odd <= st_row[0];
      go_first <= st_row == 11'd2;
      go_slot <= ~slot;

      if (frame_end)
        last_pending <= 1'b1;
      else if (last_go)
        last_pending <= 1'b0;

      if (frame_end)
        last_timer <= line_period - 12'd1;
      else if (last_pending)
        last_timer <= last_timer - 12'd1;
    end

  logic start_row;
  logic start_odd;
  logic start_first;
  logic start_slot;

  always_comb begin
    start_row = row_go | frame_end | last_go;
    if (row_go) begin
      start_odd = go_odd;
      start_first = go_first;
      start_slot = go_slot;
    end else if (frame_end) begin
      start_odd = ~st_row[0];
      start_first = st_row == 11'd1;
      start_slot = ~slot;
    end else begin
      start_odd = st_row[0];
      start_first = 1'b0;
      start_slot = slot;
    end
  end

  // READ ADDRESS
  logic       rd_csb_a;
  logic       rd_csb_b;
  logic [9:0] rd_addr;
  logic [9:0] rd_left;
  logic       rd_slot;

  assign rd_valid = ~(rd_csb_a & rd_csb_b);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_csb_a <= 1'b1;
      rd_csb_b <= 1'b1;
      rd_sol <= 1'b0;
      rd_sof <= 1'b0;
      rd_slot <= 1'b0;
      rd_odd <= 1'b0;
      rd_width <= 7'd0;
      rd_bypass <= 1'b0;
      rd_left <= 10'd0;
    end else begin
      rd_sol <= start_row;
      rd_sof <= start_row & start_first;
      if (start_row) begin
        rd_csb_a <= start_slot;
        rd_csb_b <= ~start_slot;
        rd_slot <= start_slot;
        rd_odd <= start_odd;
        rd_width <= set_width;
        rd_bypass <= set_bypass;
        rd_left <= line_pairs[9:0] - 10'd1;
      end else if (rd_valid) begin
        if (rd_left == 10'd0) begin
          rd_csb_a <= 1'b1;
          rd_csb_b <= 1'b1;
        end
        rd_left <= rd_left - 10'd1;
      end
    end

  always_ff @(posedge clk)
    if (start_row)
      rd_addr <= 10'd0;
    else if (rd_valid)
      rd_addr <= rd_addr + 10'd1;

  // WRITE AFTER READ
  // A slot's write of address c must come at least one cycle after the read of
  // c in the row that it overwrites. Both run one address a cycle, so the write
  // must trail the read while both are on, and no slot may be written while
  // row H-1 waits.
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (wr_csb_a | rd_csb_a | (wr_addr_a < rd_addr))
        else $error("slot A address %0d written before its read", wr_addr_a);
      assert (wr_csb_b | rd_csb_b | (wr_addr_b < rd_addr))
        else $error("slot B address %0d written before its read", wr_addr_b);
      assert ((wr_csb_a & wr_csb_b) | ~last_pending)
        else $error("line slot written while row H-1 waits to be read");
    end

  // LINE MACROS
  logic [23:0] dout_a;
  logic [23:0] dout_b;

  flc_sram_1024x8 u_line_a_b0 (
`ifdef USE_POWER_PINS
    .vccd1   (vccd1),
    .vssd1   (vssd1),
`endif
    .clk     (clk),
    .csb0    (wr_csb_a),
    .addr0   (wr_addr_a),
    .din0    (wr_din_a[7:0]),
    .csb1    (rd_csb_a),
    .addr1   (rd_addr),
    .dout1_q (dout_a[7:0])
  );

  flc_sram_1024x8 u_line_a_b1 (
`ifdef USE_POWER_PINS
    .vccd1   (vccd1),
    .vssd1   (vssd1),
`endif
    .clk     (clk),
    .csb0    (wr_csb_a),
    .addr0   (wr_addr_a),
    .din0    (wr_din_a[15:8]),
    .csb1    (rd_csb_a),
    .addr1   (rd_addr),
    .dout1_q (dout_a[15:8])
  );

  flc_sram_1024x8 u_line_a_b2 (
`ifdef USE_POWER_PINS
    .vccd1   (vccd1),
    .vssd1   (vssd1),
`endif
    .clk     (clk),
    .csb0    (wr_csb_a),
    .addr0   (wr_addr_a),
    .din0    (wr_din_a[23:16]),
    .csb1    (rd_csb_a),
    .addr1   (rd_addr),
    .dout1_q (dout_a[23:16])
  );

  flc_sram_1024x8 u_line_b_b0 (
`ifdef USE_POWER_PINS
    .vccd1   (vccd1),
    .vssd1   (vssd1),
`endif
    .clk     (clk),
    .csb0    (wr_csb_b),
    .addr0   (wr_addr_b),
    .din0    (wr_din_b[7:0]),
    .csb1    (rd_csb_b),
    .addr1   (rd_addr),
    .dout1_q (dout_b[7:0])
  );

  flc_sram_1024x8 u_line_b_b1 (
`ifdef USE_POWER_PINS
    .vccd1   (vccd1),
    .vssd1   (vssd1),
`endif
    .clk     (clk),
    .csb0    (wr_csb_b),
    .addr0   (wr_addr_b),
    .din0    (wr_din_b[15:8]),
    .csb1    (rd_csb_b),
    .addr1   (rd_addr),
    .dout1_q (dout_b[15:8])
  );

  flc_sram_1024x8 u_line_b_b2 (
`ifdef USE_POWER_PINS
    .vccd1   (vccd1),
    .vssd1   (vssd1),
`endif
    .clk     (clk),
    .csb0    (wr_csb_b),
    .addr0   (wr_addr_b),
    .din0    (wr_din_b[23:16]),
    .csb1    (rd_csb_b),
    .addr1   (rd_addr),
    .dout1_q (dout_b[23:16])
  );

  // READ DATA
  // The capture flops hold pair c two cycles after its address, and rd_slot
  // holds until the next row starts, well after the last capture.
  always_ff @(posedge clk)
    rd_data <= rd_slot ? dout_b : dout_a;

endmodule
