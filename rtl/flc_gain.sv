// Banding at the row phase and the gain node of each zone.
module flc_gain
  import flc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sm_valid,
  input  logic [2:0]         sm_index,
  input  logic [4:0]         sm_zone,
  input  logic               sm_unit,
  input  logic signed [31:0] sm_word,
  input  logic signed [15:0] nco_sin [HARMONICS],
  input  logic signed [15:0] nco_cos [HARMONICS],
  input  logic [1:0]         nco_set,
  output logic               node_pending,
  output logic [1:0]         node_set,
  output logic [4:0]         node_zone,
  output logic [14:0]        node_data,
  input  logic               node_taken,
  output logic               pair_done
);

  localparam int WORDS = 2 * HARMONICS;
  localparam logic [14:0] UNIT_NODE = 15'd16384;

  // RECONSTRUCTION PRODUCTS
  logic signed [19:0] scaled;
  logic signed [9:0]  scaled_high;
  logic signed [10:0] scaled_low;
  logic signed [25:0] lane_high [HARMONICS];
  logic signed [25:0] lane_low [HARMONICS];

  assign scaled = 20'(sm_word >>> 12);
  assign scaled_high = scaled[19:10];
  assign scaled_low = signed'({1'b0, scaled[9:0]});

  for (genvar k = 0; k < HARMONICS; k++) begin : g_lane
    logic signed [15:0] carrier;

    assign carrier = sm_index[0] ? nco_sin[k] : nco_cos[k];
    assign lane_high[k] = scaled_high * carrier;
    assign lane_low[k] = scaled_low * carrier;
  end

  // Partial products are registered ahead of the accumulating adder for timing.
  logic signed [25:0] partial_high;
  logic signed [25:0] partial_low;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic [4:0]         word_zone;
  logic               word_unit;

  always_ff @(posedge clk) begin
    if (sm_valid && sm_index == 3'd0) begin
      word_zone <= sm_zone;
      word_unit <= sm_unit;
    end
    if (sm_valid) begin
      partial_high <= lane_high[0];
      partial_low <= lane_low[0];
      for (int k = 1; k < HARMONICS; k++) begin
        if (sm_index[2:1] == 2'(k)) begin
          partial_high <= lane_high[k];
          partial_low <= lane_low[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= sm_valid;
      partial_first <= sm_valid && sm_index == 3'd0;
      partial_last <= sm_valid && sm_index == 3'(WORDS - 1);
    end
  end

  // BANDING SUM
  logic signed [39:0] banding;
  logic               banding_done;

  always_ff @(posedge clk) begin
    if (partial_valid)
      banding <= (partial_first ? 40'sd0 : banding) + (40'(partial_high) <<< 10) + 40'(partial_low);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      banding_done <= 1'b0;
    else
      banding_done <= partial_last;
  end

  // RECIPROCAL
  logic signed [26:0] band;
  logic signed [27:0] divisor_full;
  logic               clamp_low;
  logic               clamp_high;
  logic [16:0]        divisor;
  logic [16:0]        remainder;
  logic [17:0]        doubled;
  logic [17:0]        trial;
  logic [13:0]        quotient;
  logic [14:0]        quotient_next;
  logic [3:0]         divide_count;
  logic [1:0]         node_kind;
  logic [4:0]         divide_zone;

  localparam logic [1:0] KIND_DIVIDE = 2'd0;
  localparam logic [1:0] KIND_UNIT = 2'd1;
  localparam logic [1:0] KIND_LOW = 2'd2;
  localparam logic [1:0] KIND_HIGH = 2'd3;

  assign band = 27'(banding >>> 13);
  assign divisor_full = 28'sd65536 + 28'(band);
  assign clamp_low = divisor_full <= 28'sd32768;
  assign clamp_high = divisor_full >= 28'sd131072;
  assign doubled = {remainder, 1'b0};
  assign trial = doubled - {1'b0, divisor};
  assign quotient_next = {quotient, !trial[17]};

  // floor(2^30 / D) starts from a remainder of 2^15, the partial remainder after the
  // fifteen leading quotient bits, which are zero for D above 32768.
  always_ff @(posedge clk) begin
    if (banding_done) begin
      divisor <= divisor_full[16:0];
      remainder <= 17'd32768;
      quotient <= '0;
      divide_zone <= word_zone;
      node_kind <= KIND_DIVIDE;
      if (clamp_high)
        node_kind <= KIND_HIGH;
      if (clamp_low)
        node_kind <= KIND_LOW;
      if (word_unit)
        node_kind <= KIND_UNIT;
    end else if (divide_count != 4'd0) begin
      remainder <= trial[17] ? doubled[16:0] : trial[16:0];
      quotient <= quotient_next[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divide_count <= '0;
    else if (banding_done)
      divide_count <= 4'd15;
    else if (divide_count != 4'd0)
      divide_count <= divide_count - 4'd1;
  end

  // PENDING NODE
  // A finished node waits here until the smoother finds port 0 of its RAM free.
  logic finish;
  logic last_written;   // zone 31 is on port 0

  assign finish = divide_count == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_pending <= 1'b0;
      last_written <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      if (finish)
        node_pending <= 1'b1;
      else if (node_taken)
        node_pending <= 1'b0;
      last_written <= node_taken && node_zone == 5'd31;
      pair_done <= last_written;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      node_set <= nco_set;
      node_zone <= divide_zone;
      case (node_kind)
        KIND_UNIT: node_data <= UNIT_NODE;
        KIND_LOW:  node_data <= 15'd32767;
        KIND_HIGH: node_data <= 15'd8192;
        default:   node_data <= quotient_next;
      endcase
    end
  end

  kept : assert property (@(posedge clk) disable iff (!rst_n) !(finish && node_pending && !node_taken))
    else $error("node of zone %0d, set %0d is overwritten before its write", node_zone, node_set);

endmodule
