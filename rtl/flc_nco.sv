// Phase accumulator, row phase of each pair and the sines and cosines held per pair.
module flc_nco
  import flc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic               restart,
  input  logic [15:0]        set_init_freq,
  input  logic [15:0]        f_next,
  input  logic               pair_start,
  input  logic               pair_done,
  output logic               pair_draining,
  output logic signed [15:0] nco_sin [HARMONICS],
  output logic signed [15:0] nco_cos [HARMONICS],
  output logic [1:0]         nco_set,
  output logic [15:0]        nco_word
);

  localparam int STEPS = 2 * HARMONICS;

  // A held pair that is still open at a frame start belongs to an aborted frame. Its last
  // zone may still be in the estimation pipeline, so it is released only by its own
  // pair_done or after this many cycles, which exceeds the latency from a zone event to
  // its node and is far shorter than the time to the first zone event of the new frame.
  localparam logic [7:0] DRAIN_CYCLES = 8'd255;

  // Q[i] = floor(16384 sin(2 pi i / 1024) + 0.5)
  localparam logic [14:0] QUARTER [257] = '{
    15'd0, 15'd101, 15'd201, 15'd302, 15'd402, 15'd503, 15'd603, 15'd704,
    15'd804, 15'd904, 15'd1005, 15'd1105, 15'd1205, 15'd1306, 15'd1406, 15'd1506,
    15'd1606, 15'd1706, 15'd1806, 15'd1906, 15'd2006, 15'd2105, 15'd2205, 15'd2305,
    15'd2404, 15'd2503, 15'd2603, 15'd2702, 15'd2801, 15'd2900, 15'd2999, 15'd3098,
    15'd3196, 15'd3295, 15'd3393, 15'd3492, 15'd3590, 15'd3688, 15'd3786, 15'd3883,
    15'd3981, 15'd4078, 15'd4176, 15'd4273, 15'd4370, 15'd4467, 15'd4563, 15'd4660,
    15'd4756, 15'd4852, 15'd4948, 15'd5044, 15'd5139, 15'd5235, 15'd5330, 15'd5425,
    15'd5520, 15'd5614, 15'd5708, 15'd5803, 15'd5897, 15'd5990, 15'd6084, 15'd6177,
    15'd6270, 15'd6363, 15'd6455, 15'd6547, 15'd6639, 15'd6731, 15'd6823, 15'd6914,
    15'd7005, 15'd7096, 15'd7186, 15'd7276, 15'd7366, 15'd7456, 15'd7545, 15'd7635,
    15'd7723, 15'd7812, 15'd7900, 15'd7988, 15'd8076, 15'd8163, 15'd8250, 15'd8337,
    15'd8423, 15'd8509, 15'd8595, 15'd8680, 15'd8765, 15'd8850, 15'd8935, 15'd9019,
    15'd9102, 15'd9186, 15'd9269, 15'd9352, 15'd9434, 15'd9516, 15'd9598, 15'd9679,
    15'd9760, 15'd9841, 15'd9921, 15'd10001, 15'd10080, 15'd10159, 15'd10238, 15'd10316,
    15'd10394, 15'd10471, 15'd10549, 15'd10625, 15'd10702, 15'd10778, 15'd10853, 15'd10928,
    15'd11003, 15'd11077, 15'd11151, 15'd11224, 15'd11297, 15'd11370, 15'd11442, 15'd11514,
    15'd11585, 15'd11656, 15'd11727, 15'd11797, 15'd11866, 15'd11935, 15'd12004, 15'd12072,
    15'd12140, 15'd12207, 15'd12274, 15'd12340, 15'd12406, 15'd12472, 15'd12537, 15'd12601,
    15'd12665, 15'd12729, 15'd12792, 15'd12854, 15'd12916, 15'd12978, 15'd13039, 15'd13100,
    15'd13160, 15'd13219, 15'd13279, 15'd13337, 15'd13395, 15'd13453, 15'd13510, 15'd13567,
    15'd13623, 15'd13678, 15'd13733, 15'd13788, 15'd13842, 15'd13896, 15'd13949, 15'd14001,
    15'd14053, 15'd14104, 15'd14155, 15'd14206, 15'd14256, 15'd14305, 15'd14354, 15'd14402,
    15'd14449, 15'd14497, 15'd14543, 15'd14589, 15'd14635, 15'd14680, 15'd14724, 15'd14768,
    15'd14811, 15'd14854, 15'd14896, 15'd14937, 15'd14978, 15'd15019, 15'd15059, 15'd15098,
    15'd15137, 15'd15175, 15'd15213, 15'd15250, 15'd15286, 15'd15322, 15'd15357, 15'd15392,
    15'd15426, 15'd15460, 15'd15493, 15'd15525, 15'd15557, 15'd15588, 15'd15619, 15'd15649,
    15'd15679, 15'd15707, 15'd15736, 15'd15763, 15'd15791, 15'd15817, 15'd15843, 15'd15868,
    15'd15893, 15'd15917, 15'd15941, 15'd15964, 15'd15986, 15'd16008, 15'd16029, 15'd16049,
    15'd16069, 15'd16088, 15'd16107, 15'd16125, 15'd16143, 15'd16160, 15'd16176, 15'd16192,
    15'd16207, 15'd16221, 15'd16235, 15'd16248, 15'd16261, 15'd16273, 15'd16284, 15'd16295,
    15'd16305, 15'd16315, 15'd16324, 15'd16332, 15'd16340, 15'd16347, 15'd16353, 15'd16359,
    15'd16364, 15'd16369, 15'd16373, 15'd16376, 15'd16379, 15'd16381, 15'd16383, 15'd16384,
    15'd16384
  };

  // ACCUMULATOR
  logic [31:0] phase_now;
  logic [15:0] word_now;
  logic [31:0] accumulator;

  assign phase_now = (frame_start && restart) ? 32'd0 : accumulator;

  always_comb begin
    word_now = nco_word;
    if (frame_start)
      word_now = restart ? set_init_freq : f_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      nco_word <= '0;
    end else begin
      accumulator <= phase_now + {16'd0, word_now};
      nco_word <= word_now;
    end
  end

  // PENDING PAIR
  logic [9:0] pending_index [HARMONICS];
  logic [1:0] pending_set;
  logic [1:0] following_set;
  logic       pending_valid;
  logic       take;

  assign following_set = (pending_set == 2'd2) ? 2'd0 : pending_set + 2'd1;

  for (genvar k = 0; k < HARMONICS; k++) begin : g_index
    logic [9:0] harmonic_index;

    assign harmonic_index = 10'((phase_now * 32'(k + 1)) >> 22);

    always_ff @(posedge clk) begin
      if (pair_start)
        pending_index[k] <= harmonic_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_set <= '0;
    end else if (pair_start) begin
      pending_valid <= 1'b1;
      pending_set <= frame_start ? 2'd0 : following_set;
    end else if (take) begin
      pending_valid <= 1'b0;
    end
  end

  // HOLD AND RELEASE
  logic       held;
  logic       stale;
  logic [7:0] drain_count;
  logic       release_pair;
  logic       lookup_busy;

  assign release_pair = held && (pair_done || (stale && drain_count == 8'd0));

  // A pair still pending at a frame start belongs to the old frame (a pair that
  // an error cut short) and is dropped: nothing is taken in the frame start's
  // cycle, in which pair_start loads the new frame's pair 0 over it.
  assign take = pending_valid && !lookup_busy && (!held || release_pair) && !frame_start;

  // The held pair of the old frame has not been released yet. A clear walk
  // waits for it, so that the last zones of that pair write their nodes.
  assign pair_draining = (stale || (frame_start && held)) && !release_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      stale <= 1'b0;
      drain_count <= '0;
    end else begin
      if (take)
        held <= 1'b1;
      else if (release_pair)
        held <= 1'b0;

      if (release_pair)
        stale <= 1'b0;
      else if (frame_start && held)
        stale <= 1'b1;

      if (frame_start)
        drain_count <= DRAIN_CYCLES;
      else if (drain_count != 8'd0)
        drain_count <= drain_count - 8'd1;
    end
  end

  // SINE AND COSINE LOOKUP
  logic [9:0] current_index [HARMONICS];
  logic [2:0] lookup_step;
  logic [9:0] step_index;
  logic [9:0] table_index;
  logic [8:0] quarter_address;
  logic       quarter_negate;
  logic [2:0] quarter_step;
  logic       quarter_valid;
  logic [15:0] quarter_magnitude;
  logic [15:0] quarter_value;

  always_comb begin
    step_index = current_index[0];
    for (int k = 1; k < HARMONICS; k++)
      if (lookup_step[2:1] == 2'(k))
        step_index = current_index[k];
  end
  assign table_index = lookup_step[0] ? step_index + 10'd256 : step_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_step <= '0;
      quarter_valid <= 1'b0;
      nco_set <= '0;
    end else begin
      quarter_valid <= lookup_busy;
      if (take) begin
        lookup_busy <= 1'b1;
        lookup_step <= '0;
        nco_set <= pending_set;
      end else if (lookup_busy) begin
        lookup_busy <= lookup_step != 3'(STEPS - 1);
        lookup_step <= lookup_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      current_index <= pending_index;
    if (lookup_busy) begin
      quarter_address <= table_index[8] ? 9'd256 - {1'b0, table_index[7:0]} : {1'b0, table_index[7:0]};
      quarter_negate <= table_index[9];
      quarter_step <= lookup_step;
    end
  end

  assign quarter_magnitude = {1'b0, QUARTER[quarter_address]};
  assign quarter_value = quarter_negate ? -quarter_magnitude : quarter_magnitude;

  for (genvar k = 0; k < HARMONICS; k++) begin : g_output
    always_ff @(posedge clk) begin
      if (quarter_valid && quarter_step == 3'(2 * k))
        nco_sin[k] <= quarter_value;
      if (quarter_valid && quarter_step == 3'(2 * k + 1))
        nco_cos[k] <= quarter_value;
    end
  end

endmodule
