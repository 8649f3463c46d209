// Smoothing of the phasors across zones and the smoothed phasor RAM.
module flc_smoother
  import flc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rz_valid,
  input  logic [4:0]         rz_zone,
  input  logic               rz_unit,
  input  logic signed [31:0] rz_i [HARMONICS],
  input  logic signed [31:0] rz_q [HARMONICS],
  input  logic               walk_busy,
  input  logic [7:0]         walk_addr,
  output logic               sm_valid,
  output logic [2:0]         sm_index,
  output logic [4:0]         sm_zone,
  output logic               sm_unit,
  output logic signed [31:0] sm_word
);

  // Each zone from the demodulator runs a sequence of 16 steps: its smoothed words are
  // written, then read back for the gain. Zone 31 runs a second sequence for its own
  // smoothed words, 16 steps later, so the gain never sees two zones closer than that.
  localparam int WORDS = 2 * HARMONICS;

  // WINDOW
  logic signed [31:0] raw_words [WORDS];
  logic signed [31:0] previous [WORDS];   // r(z-1)
  logic signed [31:0] older [WORDS];     // r(z-2)
  logic               previous_unit;

  for (genvar k = 0; k < HARMONICS; k++) begin : g_words
    assign raw_words[2 * k] = rz_i[k];
    assign raw_words[2 * k + 1] = rz_q[k];
  end

  // SEQUENCER
  logic       busy;
  logic [4:0] step;
  logic [4:0] in_zone;
  logic       in_unit;
  logic       second;
  logic [3:0] phase_step;
  logic       shift_window;
  logic       writing;
  logic       reading;
  logic       phase_output;

  assign second = step[4];
  assign phase_step = step[3:0];
  assign phase_output = second || in_zone != 5'd0;
  assign writing = busy && phase_output && phase_step < 4'(WORDS);
  assign reading = busy && phase_output && phase_step >= 4'(WORDS) && phase_step < 4'(2 * WORDS);
  assign shift_window = busy && !second && phase_step == 4'(WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (walk_busy) begin
      busy <= 1'b0;
    end else if (rz_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !(step == 5'd30 || (step == 5'd14 && in_zone != 5'd31));
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rz_valid) begin
      in_zone <= rz_zone;
      in_unit <= rz_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_window) begin
      older <= previous;
      previous <= raw_words;
      previous_unit <= in_unit;
    end
  end

  // OUTPUT ZONE
  logic [4:0] out_zone;

  assign out_zone = second ? 5'd31 : in_zone - 5'd1;

  always_ff @(posedge clk) begin
    if (busy && phase_step == 4'd0) begin
      sm_zone <= out_zone;
      sm_unit <= previous_unit;
    end
  end

  // [1 2 1] SUM
  logic [2:0]         word_index;
  logic signed [31:0] outer;
  logic signed [31:0] middle;
  logic signed [31:0] inner;
  logic signed [33:0] weighted;
  logic signed [31:0] smoothed;

  assign word_index = 3'(phase_step);

  // r(-1) is mirrored to r(1) and r(32) to r(30).
  always_comb begin
    outer = older[0];
    middle = previous[0];
    inner = raw_words[0];
    for (int w = 0; w < WORDS; w++) begin
      if (word_index == 3'(w)) begin
        outer = (in_zone == 5'd1) ? raw_words[w] : older[w];
        middle = previous[w];
        inner = raw_words[w];
        if (second) begin
          outer = older[w];
          middle = previous[w];
          inner = older[w];
        end
      end
    end
  end

  assign weighted = 34'(outer) + (34'(middle) <<< 1) + 34'(inner);
  assign smoothed = 32'(weighted >>> 2);

  // SMOOTHED PHASOR RAM PORT
  logic        ram_csb;
  logic        ram_web;
  logic [7:0]  ram_addr;
  logic [31:0] ram_din;
  logic        read_presented;
  logic        read_returning;
  logic [2:0]  index_presented;
  logic [2:0]  index_returning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_csb <= 1'b1;
      ram_web <= 1'b1;
      read_presented <= 1'b0;
      read_returning <= 1'b0;
      sm_valid <= 1'b0;
    end else begin
      ram_csb <= !(walk_busy || writing || reading);
      ram_web <= !(walk_busy || writing);
      read_presented <= !walk_busy && reading;
      read_returning <= read_presented;
      sm_valid <= read_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_busy) begin
      ram_addr <= walk_addr;
      ram_din <= '0;
    end else if (writing) begin
      ram_addr <= {out_zone, word_index};
      ram_din <= smoothed;
    end else if (reading) begin
      ram_addr <= {out_zone, 3'(phase_step - 4'(WORDS))};
    end
    index_presented <= 3'(phase_step - 4'(WORDS));
    index_returning <= index_presented;
    sm_index <= index_returning;
  end

  flc_sram_256x32 u_smooth_ram (
    .clk     (clk),
    .csb0    (ram_csb),
    .web0    (ram_web),
    .wmask0  (4'hf),
    .addr0   (ram_addr),
    .din0    (ram_din),
    .dout0_q (sm_word)
  );

endmodule
