// Green sums of each column zone over a row pair.
module flc_zone_stats
  import flc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        st_valid,
  input  logic        st_sol,
  input  logic [23:0] st_data,
  input  logic        st_odd,      // row parity
  input  logic [6:0]  set_width,
  input  logic        set_green,

  output logic        zev_valid,
  output logic [4:0]  zev_zone,
  output logic [17:0] zev_sum
);

  // ZONE POSITION
  logic [4:0] position;   // pair index within the zone, for the next pair
  logic [5:0] zone;       // zone of the next pair, 32 once past the last zone

  logic [4:0]  pair_position;
  logic [5:0]  pair_zone;
  logic        counted;
  logic        zone_last;

  assign pair_position = st_sol ? 5'd0 : position;
  assign pair_zone = st_sol ? 6'd0 : zone;
  assign counted = st_valid & ~pair_zone[5];
  assign zone_last = pair_position == set_width[5:1] - 5'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= 5'd0;
      zone <= 6'd0;
    end else if (counted) begin
      if (zone_last) begin
        position <= 5'd0;
        zone <= pair_zone + 6'd1;
      end else begin
        position <= pair_position + 5'd1;
        zone <= pair_zone;
      end
    end

  // SUMS
  logic [16:0] first_sum [ZONES];   // even row sum of each zone
  logic [17:0] zone_sum;
  logic [17:0] sum_base;
  logic [11:0] green;
  logic [17:0] sum_next;

  assign green = (set_green ^ st_odd) ? st_data[23:12] : st_data[11:0];

  // An odd row starts each zone from the even row's sum
  always_comb
    if (pair_position != 5'd0)
      sum_base = zone_sum;
    else if (st_odd)
      sum_base = {1'b0, first_sum[pair_zone[4:0]]};
    else
      sum_base = 18'd0;

  assign sum_next = sum_base + {6'd0, green};

  always_ff @(posedge clk)
    if (counted)
      zone_sum <= sum_next;

  // EVEN ROW STORE
  for (genvar z = 0; z < ZONES; z++) begin : g_first
    logic        store;
    logic        store_clk;
    logic [16:0] stored;

    assign store = counted & zone_last & ~st_odd & (pair_zone[4:0] == 5'(z));

    flc_clock_gate u_gate (
      .clk     (clk),
      .enable  (store),
      .scan_en (scan_en),
      .gclk    (store_clk)
    );

    always_ff @(posedge store_clk)
      stored <= sum_next[16:0];

    assign first_sum[z] = stored;
  end

  // ZONE EVENTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      zev_valid <= 1'b0;
    else
      zev_valid <= counted & zone_last & st_odd;

  always_ff @(posedge clk)
    if (counted & zone_last & st_odd) begin
      zev_zone <= pair_zone[4:0];
      zev_sum <= sum_next;
    end

endmodule
