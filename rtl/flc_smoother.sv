// Smoothing of the phasors across zones, and the smoothed phasor RAM with the gain nodes.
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
  output logic signed [31:0] sm_word,
  input  logic               node_pending,
  input  logic [1:0]         node_set,
  input  logic [4:0]         node_zone,
  input  logic [14:0]        node_data,
  output logic               node_taken,
  input  logic               nr_en,
  input  logic               nr_hold,
  input  logic [1:0]         nr_set,
  input  logic [4:0]         nr_zone,
  output logic [14:0]        nr_node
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

  // NODE WORDS
  // Nodes sit in words that the phasors leave free: 5, 6 and 7 at one or two
  // harmonics, and at three harmonics set 0 and set 2 share word 6 in halves.
  function automatic logic [2:0] node_word(input logic [1:0] set);
    if (HARMONICS < 3)
      node_word = 3'd5 + 3'(set);
    else
      node_word = set[0] ? 3'd7 : 3'd6;
  endfunction

  function automatic logic node_upper(input logic [1:0] set);
    node_upper = HARMONICS == 3 && set == 2'd2;
  endfunction

  function automatic logic is_node_word(input logic [2:0] word);
    if (HARMONICS < 3)
      is_node_word = word >= 3'd5;
    else
      is_node_word = word[2:1] == 2'b11;
  endfunction

  // WALKS
  // The walk after a pixel reset sets every node to unit gain. A walk for a
  // restart or a new zone width leaves the node words deselected, and a
  // pending node is written in those cycles.
  logic clear_nodes;
  logic walk_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear_nodes <= 1'b1;
    else if (!walk_busy)
      clear_nodes <= 1'b0;
  end

  assign walk_access = walk_busy && (clear_nodes || !is_node_word(walk_addr[2:0]));
  assign node_taken = node_pending && !walk_access && (walk_busy || !(writing || reading));

  // SMOOTHED PHASOR RAM PORT 0
  logic        ram_csb;
  logic        ram_web;
  logic [3:0]  ram_wmask;
  logic [7:0]  ram_addr;
  logic [31:0] ram_din;
  logic        read_presented;
  logic        read_returning;
  logic [2:0]  index_presented;
  logic [2:0]  index_returning;
  logic        smoother_write;
  logic        smoother_read;

  assign smoother_write = !walk_busy && writing;
  assign smoother_read = !walk_busy && reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_csb <= 1'b1;
      ram_web <= 1'b1;
      read_presented <= 1'b0;
      read_returning <= 1'b0;
      sm_valid <= 1'b0;
    end else begin
      ram_csb <= !(walk_access || smoother_write || smoother_read || node_taken);
      ram_web <= !(walk_access || smoother_write || node_taken);
      read_presented <= smoother_read;
      read_returning <= read_presented;
      sm_valid <= read_returning;
    end
  end

  always_ff @(posedge clk) begin
    ram_wmask <= 4'hf;
    if (walk_access) begin
      ram_addr <= walk_addr;
      ram_din <= (clear_nodes && is_node_word(walk_addr[2:0])) ? 32'h4000_4000 : 32'd0;
    end else if (smoother_write) begin
      ram_addr <= {out_zone, word_index};
      ram_din <= smoothed;
    end else if (smoother_read) begin
      ram_addr <= {out_zone, 3'(phase_step - 4'(WORDS))};
    end else if (node_taken) begin
      ram_addr <= {node_zone, node_word(node_set)};
      ram_din <= node_upper(node_set) ? {1'b0, node_data, 16'd0} : {17'd0, node_data};
      ram_wmask <= node_upper(node_set) ? 4'b1100 : 4'b0011;
    end
    index_presented <= 3'(phase_step - 4'(WORDS));
    index_returning <= index_presented;
    sm_index <= index_returning;
  end

  // NODE READ PORT 1
  // The corrector holds the next row's zone 0 address here between rows. That
  // read is dropped in a cycle in which port 0 writes the same word.
  logic [7:0] read_addr;
  logic       read_csb;
  logic       word_written;

  assign read_addr = {nr_zone, node_word(nr_set)};
  assign word_written = !ram_csb && !ram_web && ram_addr == read_addr;
  assign read_csb = !nr_en || (nr_hold && word_written);

  flc_sram_256x32 #(
    .READ_PORT (1'b1)
  ) u_smooth_ram (
    .clk     (clk),
    .csb0    (ram_csb),
    .web0    (ram_web),
    .wmask0  (ram_wmask),
    .addr0   (ram_addr),
    .din0    (ram_din),
    .dout0_q (sm_word),
    .csb1    (read_csb),
    .addr1   (read_addr),
    .upper1  (node_upper(nr_set)),
    .dout1_q (nr_node)
  );

endmodule
