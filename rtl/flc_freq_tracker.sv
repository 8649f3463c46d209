// Phase drift of the fundamental and the loop that steers the NCO word.
module flc_freq_tracker
  import flc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ps_valid,
  input  logic signed [36:0] ps_si,
  input  logic signed [36:0] ps_sq,
  input  logic [5:0]         ps_count,
  input  logic               frame_start,
  input  logic               frame_end,
  input  logic [9:0]         frame_pairs,
  input  logic               frame_abort,
  input  logic               restart,
  input  logic               walk_start,
  input  logic [15:0]        set_init_freq,
  input  logic [15:0]        set_kp,
  input  logic [15:0]        set_ki,
  output logic [15:0]        f_next,
  output logic               lock,
  output logic               status_send
);

  localparam logic [23:0] INTEG_MIN = {FREQ_MIN, 8'd0};
  localparam logic [23:0] INTEG_MAX = {FREQ_MAX, 8'd0};

  // T[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)
  function automatic logic [15:0] arctangent(input logic [3:0] round);
    case (round)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      default: arctangent = 16'd1;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    DECIDE,
    MULTIPLY,
    INTEGRATE,
    STEER
  } state_t;

  state_t state;

  // RUN CONDITION
  logic [9:0] pairs_seen;
  logic [9:0] pairs_expected;
  logic       frame_ended;
  logic       run;

  assign run = frame_ended && pairs_seen == pairs_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_seen <= '0;
      pairs_expected <= '0;
      frame_ended <= 1'b0;
    end else begin
      if (frame_start)
        pairs_seen <= '0;
      else if (ps_valid)
        pairs_seen <= pairs_seen + 10'd1;

      if (frame_end)
        pairs_expected <= frame_pairs;

      if (frame_start || frame_abort || run)
        frame_ended <= 1'b0;
      else if (frame_end)
        frame_ended <= 1'b1;
    end
  end

  // PRESENT TEST
  logic [36:0] magnitude_i;
  logic [36:0] magnitude_q;
  logic [37:0] magnitude_sum;
  logic [16:0] magnitude_top;   // sum >> 21
  logic [5:0]  lit_zones;
  logic        present;

  assign magnitude_i = ps_si[36] ? 37'(-ps_si) : 37'(ps_si);
  assign magnitude_q = ps_sq[36] ? 37'(-ps_sq) : 37'(ps_sq);
  assign magnitude_sum = {1'b0, magnitude_i} + {1'b0, magnitude_q};
  assign present = lit_zones != 6'd0 && magnitude_top >= {11'd0, lit_zones};

  always_ff @(posedge clk) begin
    if (run) begin
      magnitude_top <= 17'(magnitude_sum >> 21);
      lit_zones <= ps_count;
    end
  end

  // CORDIC
  logic signed [31:0] x;
  logic signed [31:0] y;
  logic signed [31:0] x_start;
  logic signed [31:0] y_start;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;
  logic [15:0]        angle;
  logic [3:0]         round;

  assign x_start = 32'(ps_si >>> 8);
  assign y_start = 32'(ps_sq >>> 8);
  assign x_shifted = x >>> round;
  assign y_shifted = y >>> round;

  always_ff @(posedge clk) begin
    if (run) begin
      x <= x_start[31] ? -x_start : x_start;
      y <= x_start[31] ? -y_start : y_start;
      angle <= x_start[31] ? 16'd32768 : 16'd0;
    end else if (state == ROTATE) begin
      if (!y[31]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + arctangent(round);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - arctangent(round);
      end
    end
  end

  // LOOP STATE
  logic               skip;
  logic               valid;
  logic [15:0]        theta_prev;
  logic signed [15:0] error;
  logic [23:0]        integ;
  logic [2:0]         count;
  logic               error_small;

  assign error_small = error > -16'sd1024 && error < 16'sd1024;
  assign lock = count == 3'd4;

  // One multiplier serves both gains. Its byte-wide partial products are registered
  // ahead of the adder that also adds the integrator.
  logic [15:0]        gain;
  logic signed [23:0] partial_high;
  logic signed [23:0] partial_low;
  logic signed [32:0] loop_sum;
  logic signed [24:0] word_scaled;
  logic [23:0]        integ_next;
  logic [15:0]        word_next;

  assign gain = (state == MULTIPLY) ? set_ki : set_kp;
  assign loop_sum = 33'(signed'({1'b0, integ})) + (33'(partial_high) <<< 8) + 33'(partial_low);
  assign word_scaled = 25'(loop_sum >>> 8);

  always_comb begin
    integ_next = loop_sum[23:0];
    if (loop_sum < signed'({9'd0, INTEG_MIN}))
      integ_next = INTEG_MIN;
    if (loop_sum > signed'({9'd0, INTEG_MAX}))
      integ_next = INTEG_MAX;
  end

  always_comb begin
    word_next = word_scaled[15:0];
    if (word_scaled < signed'({9'd0, FREQ_MIN}))
      word_next = FREQ_MIN;
    if (word_scaled > signed'({9'd0, FREQ_MAX}))
      word_next = FREQ_MAX;
  end

  always_ff @(posedge clk) begin
    if (state == MULTIPLY || state == INTEGRATE) begin
      partial_high <= error * signed'({1'b0, gain[15:8]});
      partial_low <= error * signed'({1'b0, gain[7:0]});
    end
  end

  // SEQUENCE
  logic signed [15:0] error_now;

  assign error_now = signed'(theta_prev - angle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      round <= '0;
      skip <= 1'b1;
      valid <= 1'b0;
      theta_prev <= '0;
      error <= '0;
      integ <= '0;
      f_next <= '0;
      count <= '0;
      status_send <= 1'b0;
    end else begin
      status_send <= 1'b0;

      if (walk_start)
        skip <= 1'b1;

      if (frame_start) begin
        state <= IDLE;
        if (restart) begin
          integ <= {set_init_freq, 8'd0};
          f_next <= set_init_freq;
          valid <= 1'b0;
          count <= '0;
        end
      end else begin
        case (state)
          IDLE: begin
            if (run) begin
              state <= ROTATE;
              round <= '0;
            end
          end

          ROTATE: begin
            round <= round + 4'd1;
            if (round == 4'd13)
              state <= DECIDE;
          end

          DECIDE: begin
            state <= IDLE;
            status_send <= 1'b1;
            if (skip) begin
              skip <= 1'b0;
              valid <= 1'b0;
            end else if (!present) begin
              valid <= 1'b0;
              count <= '0;
            end else if (!valid) begin
              theta_prev <= angle;
              valid <= 1'b1;
            end else begin
              theta_prev <= angle;
              error <= error_now;
              state <= MULTIPLY;
              status_send <= 1'b0;
            end
          end

          MULTIPLY: begin
            state <= INTEGRATE;
          end

          INTEGRATE: begin
            integ <= integ_next;
            state <= STEER;
          end

          default: begin
            state <= IDLE;
            status_send <= 1'b1;
            f_next <= word_next;
            if (!error_small)
              count <= '0;
            else if (count != 3'd4)
              count <= count + 3'd1;
          end
        endcase
      end
    end
  end

endmodule
