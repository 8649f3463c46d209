// Correction lanes: bilinear zone gain, multiply, round and clip.
module flc_correct (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_valid,
  input  logic        rd_sof,
  input  logic        rd_sol,
  input  logic        rd_odd,
  input  logic [6:0]  rd_width,
  input  logic        rd_bypass,
  input  logic [23:0] rd_data,    // three cycles behind rd_valid
  input  logic        frame_start,

  output logic        nr_en,
  output logic        nr_hold,    // zone 0 read held between rows
  output logic [1:0]  nr_set,
  output logic [4:0]  nr_zone,
  input  logic [14:0] nr_node,    // one cycle after the read

  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [23:0] pix_out_data
);

  localparam int LANES = 2;   // even and odd column of the pair

  // R = floor((2^24 + W) / 2W) for every legal zone width
  function automatic logic [18:0] zone_ratio(input logic [6:0] width);
    zone_ratio = 19'd0;
    for (int even = 32; even <= 64; even += 2)
      if (width == 7'(even))
        zone_ratio = 19'((2 ** 24 + even) / (2 * even));
  endfunction

  // NODE SETS
  logic [1:0] cur_set;
  logic [1:0] prev_set;
  logic       first_pair;
  logic [1:0] row_set;

  always_comb
    if (rd_sof)
      row_set = 2'd0;
    else if (rd_odd)
      row_set = cur_set;
    else
      row_set = (cur_set == 2'd2) ? 2'd0 : cur_set + 2'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cur_set <= 2'd0;
      prev_set <= 2'd0;
      first_pair <= 1'b0;
    end else if (rd_sol) begin
      cur_set <= row_set;
      prev_set <= rd_sof ? 2'd0 : (rd_odd ? prev_set : cur_set);
      first_pair <= rd_sof;
    end

  // NEXT ROW SET
  // The zone 0 read of a row is on port 1 in the cycle before rd_sol, before the
  // row is known, so its set comes from a register: the rotation, or 0 once a
  // frame has started. No row of the frame before starts after that, not even
  // row H-1, so a frame start wins over a row start in the same cycle.
  logic [1:0] held_set;
  logic [1:0] following_set;

  assign following_set = rd_odd ? ((row_set == 2'd2) ? 2'd0 : row_set + 2'd1) : row_set;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_set <= 2'd0;
    else if (frame_start)
      held_set <= 2'd0;
    else if (rd_sol)
      held_set <= following_set;

  // NODE FETCH
  // Row nodes are read in zone order, one zone ahead of the odd lane. Zone 0
  // needs a single read at the row start, because its prev node is the zone 0
  // node that the odd row before read as cur. Port 1 returns a node one cycle
  // later than a flop store would, so each read is issued in the cycle that
  // decides it, and the zone 0 read is held on the port between rows.
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_PREV,
    FETCH_CUR,
    FETCH_LAST
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [4:0]   fetch_zone;
  logic         fetch_more;
  logic         fetch_start;  // FETCH_PREV next
  logic [14:0]  prev_node;
  logic [14:0]  saved_node;   // zone 0 node of the last odd row
  logic [14:0]  h_next;
  logic         h_next_full;
  logic         h_take;       // odd lane takes h_next

  assign fetch_start = ~rd_sol & (((fetch_state == FETCH_IDLE) & fetch_more & ~h_next_full)
                                | ((fetch_state == FETCH_LAST) & (fetch_zone == 5'd0)));

  assign nr_hold = (fetch_state == FETCH_IDLE) & ~fetch_more;
  assign nr_en = nr_hold | (fetch_start & ~rd_odd) | (fetch_state == FETCH_PREV);

  always_comb begin
    nr_set = prev_set;
    nr_zone = fetch_zone;
    if (nr_hold) begin
      nr_set = held_set;
      nr_zone = 5'd0;
    end else if (fetch_state == FETCH_PREV) begin
      nr_set = cur_set;
    end else if (fetch_state == FETCH_LAST) begin
      nr_zone = 5'd1;
    end
  end

  logic [14:0] cur_node;
  logic [14:0] prev_operand;
  logic [16:0] blend;
  logic [14:0] h_node;

  assign cur_node = nr_node;

  always_comb
    if (fetch_zone != 5'd0)
      prev_operand = prev_node;
    else if (first_pair)
      prev_operand = cur_node;
    else
      prev_operand = saved_node;

  assign blend = {2'b00, prev_operand} + {1'b0, cur_node, 1'b0} + {2'b00, cur_node} + 17'd2;
  assign h_node = rd_odd ? cur_node : blend[16:2];

  logic h_first_load;

  assign h_first_load = (fetch_state == FETCH_LAST) & (fetch_zone == 5'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_zone <= 5'd0;
      fetch_more <= 1'b0;
      h_next_full <= 1'b0;
    end else if (rd_sol) begin
      fetch_state <= FETCH_LAST;
      fetch_zone <= 5'd0;
      fetch_more <= 1'b1;
      h_next_full <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE:
          if (fetch_more & ~h_next_full)
            fetch_state <= FETCH_PREV;
        FETCH_PREV:
          fetch_state <= FETCH_CUR;
        FETCH_CUR:
          fetch_state <= FETCH_LAST;
        FETCH_LAST: begin
          fetch_state <= (fetch_zone == 5'd0) ? FETCH_PREV : FETCH_IDLE;
          fetch_zone <= fetch_zone + 5'd1;
          fetch_more <= fetch_zone != 5'd31;
        end
      endcase

      if ((fetch_state == FETCH_LAST) & (fetch_zone != 5'd0))
        h_next_full <= 1'b1;
      else if (h_take)
        h_next_full <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_CUR)
      prev_node <= nr_node;
    if ((fetch_state == FETCH_LAST) & (fetch_zone != 5'd0))
      h_next <= h_node;
    if (h_first_load & rd_odd)
      saved_node <= cur_node;
  end

  // ROW CONSTANTS
  logic [18:0] ratio;
  logic [20:0] ratio_triple;
  logic [7:0]  zone_span;     // 2W
  logic [14:0] h_first;       // h(0), the gain left of the first zone centre

  assign zone_span = {rd_width, 1'b0};

  always_ff @(posedge clk) begin
    if (rd_sol) begin
      ratio <= zone_ratio(rd_width);
      ratio_triple <= {2'b00, zone_ratio(rd_width)} + {1'b0, zone_ratio(rd_width), 1'b0};
    end
    if (h_first_load)
      h_first <= h_node;
  end

  // VALID PIPELINE
  logic [3:0] valid_pipe;
  logic [3:0] sol_pipe;
  logic [3:0] sof_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_pipe <= 4'd0;
      sol_pipe <= 4'd0;
      sof_pipe <= 4'd0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], rd_valid};
      sol_pipe <= {sol_pipe[2:0], rd_sol};
      sof_pipe <= {sof_pipe[2:0], rd_sof};
    end

  logic step;

  assign step = valid_pipe[0];

  // LANE POSITION
  // Each lane walks q = 2x + 1 - W in steps of 4 as i and rho (q = 2W i + rho),
  // starting in segment -1, and keeps rho * R exactly by adding 4R.
  logic        seg_before [LANES];   // segment -1, left of the zone 0 centre
  logic [4:0]  seg        [LANES];
  logic [6:0]  rho        [LANES];
  logic [23:0] prod       [LANES];
  logic        enter      [LANES];   // lane moves to the next segment

  for (genvar l = 0; l < LANES; l++) begin : g_position
    logic [7:0] rho_step;
    logic       wrap;
    logic [1:0] rho_wrap;
    logic [23:0] prod_wrap;

    assign rho_step = {1'b0, rho[l]} + 8'd4;
    assign wrap = rho_step >= zone_span;
    assign rho_wrap = 2'(rho_step - zone_span);
    assign enter[l] = step & wrap & (seg_before[l] | (seg[l] != 5'd31));

    always_comb
      case (rho_wrap)
        2'd0: prod_wrap = 24'd0;
        2'd1: prod_wrap = {5'd0, ratio};
        2'd2: prod_wrap = {4'd0, ratio, 1'b0};
        default: prod_wrap = {3'd0, ratio_triple};
      endcase

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        seg_before[l] <= 1'b1;
        seg[l] <= 5'd0;
      end else if (rd_sol) begin
        seg_before[l] <= 1'b1;
        seg[l] <= 5'd0;
      end else if (enter[l]) begin
        seg_before[l] <= 1'b0;
        if (!seg_before[l])
          seg[l] <= seg[l] + 5'd1;
      end

    always_ff @(posedge clk)
      if (rd_sol) begin
        rho[l] <= rd_width + 7'(2 * l + 1);
        prod[l] <= 24'd0;
      end else if (step) begin
        if (wrap) begin
          rho[l] <= {5'd0, rho_wrap};
          prod[l] <= prod_wrap;
        end else begin
          rho[l] <= rho_step[6:0];
          prod[l] <= prod[l] + {3'd0, ratio, 2'b00};
        end
      end
  end

  // LANE NODES
  // The odd lane is never behind the even one, so it takes each new node from
  // h_next and the even lane copies the odd lane's pair when it follows.
  logic        [14:0] odd_base;
  logic        [14:0] odd_upper;
  logic signed [15:0] odd_delta;
  logic        [14:0] even_base;
  logic signed [15:0] even_delta;
  logic        [14:0] odd_base_new;
  logic signed [15:0] odd_delta_new;
  logic               odd_to_last;

  assign odd_to_last = ~seg_before[1] & (seg[1] == 5'd30);
  assign h_take = enter[1] & ~odd_to_last;
  assign odd_base_new = odd_upper;
  assign odd_delta_new = odd_to_last ? 16'sd0 : $signed({1'b0, h_next}) - $signed({1'b0, odd_upper});

  always_ff @(posedge clk) begin
    if (rd_sol) begin
      odd_delta <= 16'sd0;
      even_delta <= 16'sd0;
    end else begin
      if (enter[1])
        odd_delta <= odd_delta_new;
      if (enter[0])
        even_delta <= enter[1] ? odd_delta_new : odd_delta;
    end

    if (h_first_load) begin
      odd_base <= h_node;
      odd_upper <= h_node;
      even_base <= h_node;
    end else begin
      if (enter[1]) begin
        odd_base <= odd_base_new;
        odd_upper <= h_next;
      end
      if (enter[0])
        even_base <= enter[1] ? odd_base_new : odd_base;
    end
  end

  logic        [14:0] lane_base  [LANES];
  logic signed [15:0] lane_delta [LANES];

  assign lane_base[0] = even_base;
  assign lane_base[1] = odd_base;
  assign lane_delta[0] = even_delta;
  assign lane_delta[1] = odd_delta;

  // GAIN AND PIXEL LANES
  logic [11:0] lane_pixel [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // gain partial products
    logic signed [23:0] part_low;
    logic signed [23:0] part_high;
    logic        [14:0] base_a;
    logic               before_a;

    always_ff @(posedge clk) begin
      part_low <= lane_delta[l] * $signed({1'b0, prod[l][15:8]});
      part_high <= lane_delta[l] * $signed({1'b0, prod[l][23:16]});
      base_a <= lane_base[l];
      before_a <= seg_before[l];
    end

    // gain
    logic        [14:0] base_b;
    logic signed [31:0] gain_sum;
    logic        [14:0] gain;

    assign base_b = before_a ? h_first : base_a;
    assign gain_sum = $signed({1'b0, base_b, 16'd0})
                    + {{8{part_low[23]}}, part_low}
                    + {part_high, 8'd0};

    always_ff @(posedge clk)
      gain <= rd_bypass ? 15'd16384 : gain_sum[30:16];

    // pixel partial products
    logic [11:0] pixel;
    logic [20:0] mul_low;
    logic [20:0] mul_high;

    assign pixel = rd_data[12*l +: 12];

    always_ff @(posedge clk) begin
      mul_low <= pixel[5:0] * gain;
      mul_high <= pixel[11:6] * gain;
    end

    // round and clip
    logic [26:0] product;

    assign product = {6'd0, mul_low} + {mul_high, 6'd0} + 27'd8192;
    assign lane_pixel[l] = product[26] ? 12'd4095 : product[25:14];
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_sol <= 1'b0;
      pix_out_data <= 24'd0;
    end else begin
      pix_out_valid <= valid_pipe[3];
      pix_out_sof <= sof_pipe[3];
      pix_out_sol <= sol_pipe[3];
      pix_out_data <= valid_pipe[3] ? {lane_pixel[1], lane_pixel[0]} : 24'd0;
    end

endmodule
