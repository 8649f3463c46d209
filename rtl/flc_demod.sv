// Zone level, normalized mean and one mixer and averaging lane per harmonic.
module flc_demod
  import flc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               zev_valid,
  input  logic [4:0]         zev_zone,
  input  logic [17:0]        zev_sum,
  input  logic signed [15:0] nco_sin [HARMONICS],
  input  logic signed [15:0] nco_cos [HARMONICS],
  input  logic [6:0]         set_width,
  input  logic [3:0]         set_avg,
  input  logic               frame_start,
  input  logic               walk_start,
  input  logic               pair_draining,
  output logic               walk_waiting,
  output logic               walk_busy,
  output logic [7:0]         walk_addr,
  output logic               rz_valid,
  output logic [4:0]         rz_zone,
  output logic               rz_unit,
  output logic signed [31:0] rz_i [HARMONICS],
  output logic signed [31:0] rz_q [HARMONICS],
  output logic               ps_valid,
  output logic signed [36:0] ps_si,
  output logic signed [36:0] ps_sq,
  output logic [5:0]         ps_count
);

  // A zone is handled in two jobs of 16 cycles. The level job reads and writes the level
  // word and starts the division, the next job mixes, averages and writes the phasors.
  // The phasor stage of one zone shares a job with the level stage of the next one.
  localparam int WORDS = 2 * HARMONICS;
  localparam int WRITE_SLOT = (2 * HARMONICS + 3 > 8) ? 2 * HARMONICS + 3 : 8;
  localparam logic [2:0] LEVEL_WORD = 3'd6;

  logic [31:0] raw_dout;

  // CLEAR WALK
  // A walk asked for at a frame start begins once the NCO holds no pair of the
  // old frame, so that the zones of that pair still in the pipeline (after a
  // stream error) are finished and their nodes written first.
  logic walk_last;
  logic walk_begin;

  assign walk_last = walk_addr == 8'd255;
  assign walk_begin = (walk_start || walk_waiting) && !pair_draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_waiting <= 1'b0;
      walk_busy <= 1'b1;
      walk_addr <= '0;
    end else begin
      walk_waiting <= (walk_start || walk_waiting) && pair_draining;
      if (walk_begin) begin
        walk_busy <= 1'b1;
        walk_addr <= '0;
      end else if (walk_busy) begin
        walk_busy <= !walk_last;
        walk_addr <= walk_addr + 8'd1;
      end
    end
  end

  // ZONE EVENTS
  // The frame settings change at a frame start, while the old frame's last pair
  // can still be in the jobs after a stream error. A zone event in a frame
  // start's cycle was summed in the old frame and takes the settings of the
  // cycle before; a later one belongs to the new frame. Each zone keeps its
  // event's A and W through its level and phasor jobs.
  logic        event_pending;
  logic [4:0]  event_zone;
  logic [17:0] event_sum;
  logic [3:0]  event_avg;
  logic [6:0]  event_width;
  logic [3:0]  prior_avg;
  logic [6:0]  prior_width;

  always_ff @(posedge clk) begin
    prior_avg <= set_avg;
    prior_width <= set_width;
    if (zev_valid) begin
      event_zone <= zev_zone;
      event_sum <= zev_sum;
      event_avg <= frame_start ? prior_avg : set_avg;
      event_width <= frame_start ? prior_width : set_width;
    end
  end

  // JOB SEQUENCER
  logic       job_active;
  logic [3:0] job_slot;
  logic       job_level;
  logic       job_phasor;
  logic       job_end;
  logic       job_start;
  logic       owe_phasor;

  assign job_end = job_active && job_slot == 4'd15;
  assign owe_phasor = job_end && job_level;
  assign job_start = (!job_active || job_end) && (event_pending || owe_phasor) && !walk_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 1'b0;
      job_active <= 1'b0;
      job_slot <= '0;
      job_level <= 1'b0;
      job_phasor <= 1'b0;
    end else if (walk_begin || walk_busy) begin
      event_pending <= 1'b0;
      job_active <= 1'b0;
      job_level <= 1'b0;
      job_phasor <= 1'b0;
    end else begin
      if (zev_valid)
        event_pending <= 1'b1;
      else if (job_start)
        event_pending <= 1'b0;

      if (job_start) begin
        job_active <= 1'b1;
        job_slot <= '0;
        job_level <= event_pending;
        job_phasor <= owe_phasor;
      end else if (job_end) begin
        job_active <= 1'b0;
      end else if (job_active) begin
        job_slot <= job_slot + 4'd1;
      end
    end
  end

  // LEVEL STAGE
  logic [4:0]         level_zone;
  logic [17:0]        level_sum;
  logic [3:0]         level_avg;
  logic [6:0]         level_width;
  logic [25:0]        level;
  logic signed [26:0] level_error;
  logic               level_empty;
  logic               level_dark;
  logic               level_big;
  logic signed [26:0] stored_error;
  logic [25:0]        stored_level;
  logic signed [26:0] level_step;
  logic [25:0]        level_next;

  assign stored_level = raw_dout[25:0];
  assign stored_error = signed'({1'b0, level_sum, 8'd0}) - signed'({1'b0, stored_level});
  assign level_step = level_error >>> (level_empty ? 4'd0 : level_avg);
  assign level_next = 26'(signed'({1'b0, level}) + level_step);

  always_ff @(posedge clk) begin
    if (job_start && event_pending) begin
      level_zone <= event_zone;
      level_sum <= event_sum;
      level_avg <= event_avg;
      level_width <= event_width;
    end
    if (job_level && job_slot == 4'd2) begin
      level <= stored_level;
      level_error <= stored_error;
      level_empty <= raw_dout[31];
      level_dark <= stored_level < {7'd0, level_width, 12'd0};
    end
  end

  // NORMALIZED MEAN
  logic [26:0] remainder;
  logic [27:0] trial;
  logic [14:0] quotient;
  logic [3:0]  divide_count;

  assign trial = {1'b0, remainder} - {2'b0, level};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divide_count <= '0;
    else if (walk_busy)
      divide_count <= '0;
    else if (job_level && job_slot == 4'd2)
      divide_count <= 4'd15;
    else if (divide_count != 4'd0)
      divide_count <= divide_count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (job_level && job_slot == 4'd2) begin
      remainder <= stored_error[26] ? 27'(-stored_error) : 27'(stored_error);
      quotient <= '0;
    end else if (divide_count != 4'd0) begin
      remainder <= trial[27] ? remainder << 1 : trial[26:0] << 1;
      quotient <= {quotient[13:0], !trial[27]};
    end
    if (job_level && job_slot == 4'd3)
      level_big <= {1'b0, remainder} >= {1'b0, level, 1'b0};
  end

  // PHASOR STAGE SETUP
  logic [4:0]         phasor_zone;
  logic [3:0]         phasor_avg;
  logic               phasor_keep;
  logic signed [15:0] phasor_error;
  logic [14:0]        error_magnitude;

  always_comb begin
    error_magnitude = quotient;
    if (level_big)
      error_magnitude = 15'h7fff;
    if (level_dark)
      error_magnitude = '0;
  end

  always_ff @(posedge clk) begin
    if (job_start && owe_phasor) begin
      phasor_zone <= level_zone;
      phasor_avg <= level_avg;
    end
    if (job_phasor && job_slot == 4'd2)
      phasor_error <= level_error[26] ? -signed'({1'b0, error_magnitude}) : signed'({1'b0, error_magnitude});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_keep <= 1'b0;
      rz_unit <= 1'b0;
    end else if (job_phasor && job_slot == 4'd2) begin
      phasor_keep <= level_empty;
      rz_unit <= level_empty || level_dark;
    end
  end

  // MIXER AND AVERAGING LANES
  logic signed [7:0] error_high;
  logic signed [8:0] error_low;

  assign error_high = phasor_error[15:8];
  assign error_low = signed'({1'b0, phasor_error[7:0]});

  for (genvar k = 0; k < HARMONICS; k++) begin : g_lane
    logic               mix_cos;
    logic               mix_sin;
    logic               load_i;
    logic               load_q;
    logic               add_i;
    logic               add_q;
    logic signed [15:0] carrier;
    logic signed [23:0] partial_high;
    logic signed [23:0] partial_low;
    logic signed [31:0] product;
    logic signed [32:0] difference;
    logic signed [31:0] step;

    assign mix_cos = job_phasor && job_slot == 4'(3 + 2 * k);
    assign mix_sin = job_phasor && job_slot == 4'(4 + 2 * k);
    assign load_i = job_phasor && job_slot == 4'(5 + 2 * k);
    assign load_q = job_phasor && job_slot == 4'(6 + 2 * k);
    assign add_i = load_q;
    assign add_q = job_phasor && job_slot == 4'(7 + 2 * k);
    assign carrier = mix_cos ? nco_cos[k] : nco_sin[k];

    // SPLIT PRODUCT
    always_ff @(posedge clk) begin
      if (mix_cos || mix_sin) begin
        partial_high <= error_high * carrier;
        partial_low <= error_low * carrier;
      end
      if (mix_sin || load_i)
        product <= (32'(partial_high) <<< 8) + 32'(partial_low);
    end

    assign difference = 33'(product) - 33'(signed'(raw_dout));

    // The averaging step is registered and added one cycle later, because the subtract,
    // shift and add of the recursive average do not fit one cycle after the RAM read.
    always_ff @(posedge clk) begin
      if (load_i || load_q)
        step <= phasor_keep ? 32'sd0 : 32'(difference >>> phasor_avg);
      if (load_i)
        rz_i[k] <= signed'(raw_dout);
      else if (add_i)
        rz_i[k] <= rz_i[k] + step;
      if (load_q)
        rz_q[k] <= signed'(raw_dout);
      else if (add_q)
        rz_q[k] <= rz_q[k] + step;
    end
  end

  // RAW PHASOR RAM PORT
  logic        ram_csb;
  logic        ram_web;
  logic [7:0]  ram_addr;
  logic [31:0] ram_din;
  logic [31:0] write_word;
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic        read_phasor;
  logic        write_phasor;
  logic        write_level;

  assign read_index = 3'(job_slot - 4'd2);
  assign write_index = 3'(job_slot - 4'(WRITE_SLOT - 1));
  assign read_phasor = job_phasor && job_slot >= 4'd2 && job_slot < 4'(2 + WORDS);
  assign write_phasor = job_phasor && !phasor_keep && job_slot >= 4'(WRITE_SLOT - 1) && job_slot < 4'(WRITE_SLOT - 1 + WORDS);
  assign write_level = job_level && job_slot == 4'd14;

  always_comb begin
    write_word = rz_i[0];
    for (int k = 0; k < HARMONICS; k++) begin
      if (write_index == 3'(2 * k))
        write_word = rz_i[k];
      if (write_index == 3'(2 * k + 1))
        write_word = rz_q[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_csb <= 1'b1;
      ram_web <= 1'b1;
    end else begin
      ram_csb <= !(walk_busy || job_start || read_phasor || write_phasor || write_level);
      ram_web <= !(walk_busy || write_phasor || write_level);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_busy) begin
      ram_addr <= walk_addr;
      ram_din <= (walk_addr[2:0] == LEVEL_WORD) ? 32'h8000_0000 : 32'd0;
    end else if (job_start) begin
      ram_addr <= {event_zone, LEVEL_WORD};
    end else if (read_phasor) begin
      ram_addr <= {phasor_zone, read_index};
    end else if (write_phasor) begin
      ram_addr <= {phasor_zone, write_index};
      ram_din <= write_word;
    end else if (write_level) begin
      ram_addr <= {level_zone, LEVEL_WORD};
      ram_din <= {6'd0, level_next};
    end
  end

  flc_sram_256x32 u_raw_ram (
    .clk     (clk),
    .csb0    (ram_csb),
    .web0    (ram_web),
    .wmask0  (4'hf),
    .addr0   (ram_addr),
    .din0    (ram_din),
    .dout0_q (raw_dout),
    .csb1    (1'b1),
    .addr1   (8'd0),
    .upper1  (1'b0),
    .dout1_q ()
  );

  // SMOOTHER HANDOFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rz_valid <= 1'b0;
    else
      rz_valid <= job_phasor && job_slot == 4'(5 + WORDS);
  end

  assign rz_zone = phasor_zone;

  // PAIR SUMS FOR THE TRACKER
  // A zone 31 that comes in a frame start's cycle, or after it and before the new
  // frame's first zone event, belongs to the old frame's last pair, so its sums are
  // not offered to the tracker of the new frame.
  logic pair_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_stale <= 1'b1;
      ps_valid <= 1'b0;
      ps_count <= '0;
    end else begin
      if (frame_start)
        pair_stale <= 1'b1;
      else if (zev_valid && zev_zone == 5'd0)
        pair_stale <= 1'b0;

      ps_valid <= rz_valid && rz_zone == 5'd31 && !pair_stale && !frame_start;

      if (rz_valid)
        ps_count <= (rz_zone == 5'd0 ? 6'd0 : ps_count) + {5'd0, !rz_unit};
    end
  end

  always_ff @(posedge clk) begin
    if (rz_valid) begin
      ps_si <= (rz_zone == 5'd0 ? 37'sd0 : ps_si) + 37'(rz_i[0]);
      ps_sq <= (rz_zone == 5'd0 ? 37'sd0 : ps_sq) + 37'(rz_q[0]);
    end
  end

  // A walk clears the job state, so it must find none of the old frame's work
  // when it begins, and no zone event may arrive while it runs.
  idle_at_walk : assert property (@(posedge clk) disable iff (!rst_n)
                                  !(walk_begin && (event_pending || job_active || zev_valid)))
    else $error("walk begins with a zone job of the old frame in flight");
  no_event_in_walk : assert property (@(posedge clk) disable iff (!rst_n) !(walk_busy && zev_valid))
    else $error("zone %0d event arrives during a walk", zev_zone);

endmodule
