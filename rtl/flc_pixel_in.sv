// Pixel input: stream contract checks, frame control and frame settings.
module flc_pixel_in
  import flc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [23:0] pix_in_data,

  input  config_t     cfg_word,
  input  logic        cfg_new,
  input  logic        hrst_in_pix_n,
  input  logic        walk_due,       // a clear walk waits or runs

  output logic        st_valid,
  output logic        st_sof,
  output logic        st_sol,
  output logic [23:0] st_data,
  output logic [10:0] st_row,

  output logic        frame_start,
  output logic        restart,
  output logic        walk_start,
  output logic        pair_start,

  output logic [6:0]  set_width,
  output logic [3:0]  set_avg,
  output logic [15:0] set_kp,
  output logic [15:0] set_ki,
  output logic [15:0] set_init_freq,
  output logic        set_bypass,
  output logic        set_green,

  output logic [10:0] line_pairs,
  output logic [11:0] line_period,
  output logic        frame_end,
  output logic [9:0]  frame_pairs,
  output logic        frame_abort,
  output logic        stream_error
);

  typedef enum logic [1:0] {
    WAITING,   // no frame, next sof accepted without frame-end rules
    IN_FRAME,
    ENDED      // frame ended normally, frame-end rules apply to the next sof
  } stream_state_t;

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_sof;
  logic        in_sol;
  logic [23:0] in_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_sol <= 1'b0;
    end else begin
      in_valid <= pix_in_valid;
      in_sof <= pix_in_sof;
      in_sol <= pix_in_sol;
    end

  always_ff @(posedge clk)
    in_data <= pix_in_data;

  // STATE
  stream_state_t state;
  logic          in_line;      // a line of the frame is in progress
  logic          first_line;   // row 0, its length is not known yet
  logic [9:0]    col;          // index of the last forwarded pair in its line
  logic [10:0]   row;
  logic [13:0]   since_sol;    // cycles since the last sol, saturating
  logic          end_armed;
  logic          rows_due;     // a row of the ended frame has yet to start

  logic frame_mark;
  logic line_mark;
  logic sol_only;
  logic data_pair;

  assign frame_mark = in_valid & in_sof;
  assign line_mark = in_valid & (in_sol | in_sof);
  assign sol_only = line_mark & ~in_sof;
  assign data_pair = in_valid & ~line_mark;

  logic in_frame;
  logic ended;

  assign in_frame = state == IN_FRAME;
  assign ended = state == ENDED;

  // CONFIGURATION
  logic cfg_held;
  logic first_word;
  logic last_toggle;
  logic restart_pending;
  logic word_restart;
  logic restart_due;
  logic sof_allowed;

  assign word_restart = cfg_new & (first_word | (cfg_word.restart_toggle != last_toggle));
  assign restart_due = restart_pending | word_restart;
  assign sof_allowed = (cfg_held | cfg_new) & ~walk_due & ~rows_due;

  // CONTRACT CHECKS
  logic               [12:0] period_next;
  logic               [13:0] period_triple;
  logic signed        [14:0] period_step;
  logic               [10:0] pairs_seen;
  logic                      first_line_end;
  logic                      line_full;
  logic                      rows_started;

  assign period_next = {1'b0, line_period} + 13'd1;
  assign period_triple = {1'b0, line_period, 1'b0} + {2'b00, line_period};
  assign period_step = $signed({1'b0, since_sol}) - $signed({3'b000, line_period});
  assign pairs_seen = {1'b0, col} + 11'd1;
  assign first_line_end = in_frame & in_line & first_line & ~in_valid;
  assign line_full = pairs_seen + 11'd1 == line_pairs;
  assign rows_started = since_sol == {period_next + 13'd1, 1'b0};

  logic error_line_start;
  logic error_line_length;
  logic error_blanking;
  logic error_period;
  logic error_frame_end;
  logic error;

  assign error_line_start = (in_frame & line_mark & in_line)
                          | ((in_frame | ended) & data_pair & ~in_line);

  // 32 W <= 2P also covers 2P >= 1,024 because W is at least 32
  assign error_line_length = (in_frame & data_pair & in_line & first_line & (&col))
                           | (first_line_end & (pairs_seen < {set_width, 4'b0000}))
                           | (in_frame & in_line & ~first_line & ~in_valid);

  assign error_blanking = in_frame & sol_only & ~in_line
                        & ({3'b000, since_sol} < {6'b000000, line_pairs} + 17'd16);

  // A period longer than 4,095 cycles does not fit the period register and is
  // refused with the period rule.
  assign error_period = in_frame & sol_only & ~in_line
                      & ((since_sol[13:12] != 2'b00)
                       | ((row != 11'd0) & ((period_step > 15'sd2) | (period_step < -15'sd2))));

  assign error_frame_end = (in_frame & frame_mark)
                         | (ended & sol_only)
                         | (ended & frame_mark & (~row[0] | (since_sol < period_triple)));

  assign error = error_line_start | error_line_length | error_blanking | error_period | error_frame_end;

  // FRAME CONTROL
  logic start_frame;
  logic next_line;
  logic next_pair;
  logic forward;

  assign start_frame = frame_mark & sof_allowed & ~error & (state != IN_FRAME);
  assign next_line = in_frame & sol_only & ~error;
  assign next_pair = in_frame & data_pair & in_line & ~error;
  assign forward = start_frame | next_line | next_pair;

  // The decision is combinational so that row H-2 can start reading in the
  // next cycle, like a row started by a sol.
  assign frame_end = end_armed & in_frame & ~in_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= WAITING;
      in_line <= 1'b0;
      first_line <= 1'b0;
      col <= 10'd0;
      row <= 11'd0;
      frame_pairs <= 10'd0;
      since_sol <= 14'd0;
      end_armed <= 1'b0;
      rows_due <= 1'b0;
      line_pairs <= 11'd0;
      line_period <= 12'd0;
    end else begin
      if (error)
        state <= WAITING;
      else if (start_frame)
        state <= IN_FRAME;
      else if (frame_mark)
        state <= WAITING;
      else if (frame_end)
        state <= ENDED;

      end_armed <= in_frame & ~in_valid & (row != 11'd0) & ({1'b0, since_sol} == {2'b00, period_next});

      // No sof is accepted until row H-1 of an ended frame has started, 2T + 4
      // after the frame's last sol, and since_sol counts from that sol till then.
      if (frame_end)
        rows_due <= 1'b1;
      else if (rows_started)
        rows_due <= 1'b0;

      if (line_mark & ~rows_due)
        since_sol <= 14'd1;
      else if (~&since_sol)
        since_sol <= since_sol + 14'd1;

      if (error)
        in_line <= 1'b0;
      else if (start_frame | next_line)
        in_line <= 1'b1;
      else if (next_pair & ~first_line & line_full)
        in_line <= 1'b0;
      else if (first_line_end)
        in_line <= 1'b0;

      if (start_frame)
        first_line <= 1'b1;
      else if (first_line_end)
        first_line <= 1'b0;

      if (first_line_end)
        line_pairs <= pairs_seen;

      if (start_frame | next_line)
        col <= 10'd0;
      else if (next_pair)
        col <= col + 10'd1;

      // The count stops at 2,046 and 2,047 and keeps the parity, because the row
      // logic reads rows 0 to 2 as the start of a frame.
      if (start_frame)
        row <= 11'd0;
      else if (next_line)
        row <= (&row) ? 11'd2046 : row + 11'd1;

      if (start_frame)
        frame_pairs <= 10'd0;
      else if (next_line & ~row[0])
        frame_pairs <= frame_pairs + 10'd1;

      if (next_line)
        line_period <= since_sol[11:0];
    end

  // CONFIGURATION STATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_held <= 1'b0;
      first_word <= 1'b1;
      last_toggle <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      if (cfg_new)
        cfg_held <= 1'b1;

      if (!hrst_in_pix_n)
        first_word <= 1'b1;
      else if (cfg_new)
        first_word <= 1'b0;

      if (cfg_new)
        last_toggle <= cfg_word.restart_toggle;

      if (start_frame)
        restart_pending <= 1'b0;
      else if (word_restart)
        restart_pending <= 1'b1;
    end

  // FRAME SETTINGS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      set_width <= 7'd0;
      set_avg <= 4'd0;
      set_kp <= 16'd0;
      set_ki <= 16'd0;
      set_init_freq <= 16'd0;
      set_bypass <= 1'b0;
      set_green <= 1'b0;
    end else if (start_frame) begin
      set_width <= cfg_word.zone_width;
      set_avg <= cfg_word.avg_gain;
      set_kp <= cfg_word.kp;
      set_ki <= cfg_word.ki;
      set_init_freq <= cfg_word.init_freq;
      set_bypass <= cfg_word.bypass;
      set_green <= cfg_word.green_phase;
    end

  // STREAM OUTPUT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_sof <= 1'b0;
      st_sol <= 1'b0;
      frame_start <= 1'b0;
      restart <= 1'b0;
      walk_start <= 1'b0;
      pair_start <= 1'b0;
      frame_abort <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      st_valid <= forward;
      st_sof <= start_frame;
      st_sol <= start_frame | next_line;
      frame_start <= start_frame;
      restart <= start_frame & restart_due;
      walk_start <= start_frame & (restart_due | (cfg_word.zone_width != set_width));
      pair_start <= start_frame | (next_line & row[0]);
      frame_abort <= error & in_frame;
      stream_error <= error;
    end

  always_ff @(posedge clk)
    st_data <= in_data;

  assign st_row = row;

endmodule
