`timescale 1ns/1ps

module flc_tb;

  // REGISTERS
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_ZONE_WIDTH = 12'h004;
  localparam logic [11:0] REG_INIT_FREQ  = 12'h008;
  localparam logic [11:0] REG_LOOP_GAIN  = 12'h00C;
  localparam logic [11:0] REG_AVG_GAIN   = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_TRACK_FREQ = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;

  localparam int RESET_INIT_FREQ = 5727;
  localparam int RESET_AVG_GAIN = 12;
  localparam real RESET_NS = 60.0;             // shortest legal reset

  // PATTERNS
  localparam int FLAT   = 0;                   // green at LEVEL_LOW, other column noise
  localparam int BRIGHT = 1;                   // green at LEVEL_HIGH
  localparam int STEP   = 2;                   // green steps from LEVEL_LOW to LEVEL_HIGH at row 4
  localparam int NOISE  = 3;
  localparam int LEVEL_LOW  = 2000;
  localparam int LEVEL_HIGH = 3000;

  localparam int CHECK_OFF     = 0;
  localparam int CHECK_SELF    = 1;
  localparam int CHECK_VECTORS = 2;

  // PORTS
  logic        pix_clk      = 1'b0;
  logic        pix_rst_n    = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof   = 1'b0;
  logic        pix_in_sol   = 1'b0;
  logic [23:0] pix_in_data  = '0;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_sol;
  wire  [23:0] pix_out_data;
  logic        hclk         = 1'b0;
  logic        hresetn      = 1'b1;
  logic        hsel         = 1'b0;
  logic [11:0] haddr        = '0;
  logic [1:0]  htrans       = 2'b00;
  logic        hwrite       = 1'b0;
  logic [2:0]  hsize        = 3'd2;
  logic        hready       = 1'b1;
  logic [31:0] hwdata       = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_in      = '0;
  wire  [7:0]  scan_out;

  flc dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_sol    (pix_in_sol),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_data  (pix_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  longint  pix_cycle = 0;
  longint  hclk_phase_ps = 3100;
  real     clock_period_ns = 13.333;
  string   test_name = "";
  int      seed      = 1;
  int      errors    = 0;
  real     period_ns = 13.333;
  realtime deadline  = 1.0e6;
  bit      judge     = 1'b0;                   // outputs are judged once a reset has acted

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns, pix cycle %0d: %s", $realtime, pix_cycle, text);
    else if (errors == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void set_deadline(real microseconds);
    deadline = $realtime + microseconds * 1000.0;
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        $display("ERROR watchdog: run '%s' still busy at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL: watchdog after %0d errors", errors);
        $finish;
      end
    end
  end

  // CLOCKS
  always @(posedge pix_clk) pix_cycle <= pix_cycle + 1;

  // $realtime is copied first: scaling it inside the expression loses the fraction
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // 13.333 ns is run as exactly 75 MHz, so that three pixel periods match two hclk
  // periods and the crossings repeat every 40 ns. Edges are placed on the nearest
  // picosecond of the ideal edge time, so no rounding error builds up.
  task automatic run_clocks();
    if (period_ns > 13.332 && period_ns < 13.334) clock_period_ns = 40.0 / 3.0;
    else clock_period_ns = period_ns;
    fork
      begin
        longint edge_index = 0;
        longint edge_ps;
        longint time_ps;
        real    step_ns;
        forever begin
          edge_index++;
          edge_ps = longint'(edge_index * clock_period_ns * 500.0);
          time_ps = now_ps();
          step_ns = (edge_ps - time_ps) / 1000.0;
          #(step_ns) pix_clk = ~pix_clk;
        end
      end
      begin
        #(hclk_phase_ps / 1000.0);
        forever #10 hclk = ~hclk;
      end
    join_none
  endtask

  // an hclk falling edge at one fixed place in the 40 ns pattern of both clocks
  task automatic align_clocks();
    @(negedge hclk);
    while (now_ps() % 40000 != (hclk_phase_ps + 20000) % 40000) @(negedge hclk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge pix_clk);
  endtask

  // the clear walk of 256 cycles and the configuration after a pixel reset
  task automatic wait_walk();
    wait_cycles(400);
  endtask

  // RESETS
  int      pix_resets = 0;
  realtime pix_reset_fall = 0.0;

  always @(negedge pix_rst_n) begin
    pix_resets++;
    pix_reset_fall = $realtime;
    drop_expected_rows();
  end

  task automatic pix_reset_pulse(real length_ns);
    @(negedge pix_clk);
    #2;
    pix_rst_n = 1'b0;
    #(length_ns);
    pix_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // both resets fall together; hresetn and pix_rst_n rise on an hclk falling edge
  task automatic both_reset_pulse(int cycles);
    @(negedge hclk);
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
  endtask

  task automatic power_up(int cycles);
    #($urandom_range(1, 30));
    @(negedge hclk);
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #1 judge = 1'b1;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
  endtask

  // AHB MASTER
  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit        ready;
    bit [2:0]  size;
  } beat_t;

  semaphore ahb_lock = new(1);

  function automatic beat_t wr(logic [11:0] addr, logic [31:0] data);
    beat_t b;
    b.sel = 1'b1;
    b.trans = 2'b10;
    b.write = 1'b1;
    b.addr = addr;
    b.data = data;
    b.ready = 1'b1;
    b.size = 3'd2;
    return b;
  endfunction

  function automatic beat_t rd(logic [11:0] addr);
    beat_t b;
    b = wr(addr, 32'h0);
    b.write = 1'b0;
    return b;
  endfunction

  function automatic beat_t idle_beat();
    beat_t b;
    b = wr(12'h0, 32'h0);
    b.sel = 1'b0;
    b.trans = 2'b00;
    b.write = 1'b0;
    return b;
  endfunction

  // One beat per hclk cycle. The address phase is driven on a falling edge, the
  // write data and the read sample of that beat on the next falling edge. With
  // at_edge set, the first address phase goes out on the current falling edge.
  task automatic ahb_run(input beat_t beats[$], output logic [31:0] read_data[$], input bit at_edge = 1'b0);
    beat_t last;
    bit    have_last;
    bit    last_taken;
    ahb_lock.get(1);
    read_data = {};
    have_last = 1'b0;
    last_taken = 1'b0;
    for (int i = 0; i <= beats.size(); i++) begin
      if (!(at_edge && i == 0)) @(negedge hclk);

      if (have_last) begin
        hwdata = last.write ? last.data : 32'h0;
        if (last_taken && !last.write) read_data.push_back(hrdata);
      end

      if (i < beats.size()) begin
        last = beats[i];
        have_last = 1'b1;
        last_taken = last.sel && last.ready && last.trans[1];
        hsel = last.sel;
        htrans = last.trans;
        hwrite = last.write;
        haddr = last.addr;
        hready = last.ready;
        hsize = last.size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hready = 1'b1;
        hsize = 3'd2;
      end
    end
    ahb_lock.put(1);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused[$];
    ahb_run('{wr(addr, data)}, unused);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [31:0] got[$];
    ahb_run('{rd(addr)}, got);
    data = got[0];
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] want, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] got;
    read_reg(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s: offset 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, got, want, mask));
  endtask

  // AHB MONITOR
  bit hresetn_was_low = 1'b0;

  always @(negedge hclk) begin
    if (judge) begin
      if (hreadyout !== 1'b1) fail($sformatf("hreadyout is %b", hreadyout));
      if (hresp !== 1'b0) fail($sformatf("hresp is %b", hresp));
      if (!hresetn && hresetn_was_low && (hrdata !== 32'h0 || irq !== 1'b0))
        fail($sformatf("during hresetn hrdata is 0x%08h and irq %b", hrdata, irq));
    end
    hresetn_was_low = !hresetn;
  end

  // SETTINGS
  typedef struct {
    bit bypass;
    bit green;
    int width;
    int avg;
    int kp;
    int ki;
    int init_freq;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.bypass = 1'b0;
    s.green = 1'b0;
    s.width = 60;
    s.avg = RESET_AVG_GAIN;
    s.kp = 8;
    s.ki = 6;
    s.init_freq = RESET_INIT_FREQ;
    return s;
  endfunction

  function automatic beat_t ctrl_beat(settings_t s, bit restart);
    return wr(REG_CTRL, {28'h0, restart, 1'b1, s.green, s.bypass});
  endfunction

  task automatic commit(settings_t s, bit restart);
    logic [31:0] unused[$];
    ahb_run('{wr(REG_ZONE_WIDTH, s.width), wr(REG_AVG_GAIN, s.avg), wr(REG_LOOP_GAIN, {s.ki[15:0], s.kp[15:0]}),
              wr(REG_INIT_FREQ, s.init_freq), ctrl_beat(s, restart)}, unused);
  endtask

  task automatic wait_taken(string what);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      read_reg(REG_CTRL, value);
      if (value[3:2] == 2'b00) return;
    end
    fail($sformatf("%s: CTRL still reads 0x%08h after 200 reads", what, value));
  endtask

  task automatic configure(settings_t s, bit restart);
    commit(s, restart);
    wait_taken("configure");
  endtask

  task automatic expect_settings(settings_t s, string what);
    expect_reg(REG_CTRL, {30'h0, s.green, s.bypass}, {what, ", CTRL"}, 32'hFFFF_FFF3);
    expect_reg(REG_ZONE_WIDTH, s.width, {what, ", ZONE_WIDTH"});
    expect_reg(REG_INIT_FREQ, s.init_freq, {what, ", INIT_FREQ"});
    expect_reg(REG_LOOP_GAIN, {s.ki[15:0], s.kp[15:0]}, {what, ", LOOP_GAIN"});
    expect_reg(REG_AVG_GAIN, s.avg, {what, ", AVG_GAIN"});
  endtask

  task automatic expect_track(int freq, string what);
    logic [31:0] got[$];
    ahb_run('{rd(REG_STATUS), rd(REG_TRACK_FREQ)}, got);
    if (got[0][0] !== 1'b0) fail($sformatf("%s: STATUS.LOCK is 1 on a field without flicker", what));
    if (got[1] !== freq) fail($sformatf("%s: TRACK_FREQ reads %0d, expected %0d", what, got[1], freq));
  endtask

  // PIXEL DATA
  function automatic logic [11:0] noise(int key, int row, int col, int lane);
    logic [31:0] x;
    x = 32'(key) * 32'h9E37_79B1 + 32'(row) * 32'h85EB_CA77 + 32'(col) * 32'hC2B2_AE3D + 32'(lane) * 32'h27D4_EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[11:0];
  endfunction

  // green is the odd column when green_phase XOR (row & 1) is 1
  function automatic logic [23:0] pixel_pair(int kind, int key, int row, int col, bit green);
    logic [11:0] even;
    logic [11:0] odd;
    logic [11:0] level;
    even = noise(key, row, col, 0);
    odd = noise(key, row, col, 1);
    case (kind)
      FLAT:    level = 12'(LEVEL_LOW);
      BRIGHT:  level = 12'(LEVEL_HIGH);
      STEP:    level = (row >= 4) ? 12'(LEVEL_HIGH) : 12'(LEVEL_LOW);
      default: return {odd, even};
    endcase
    if (green ^ row[0]) odd = level;
    else even = level;
    return {odd, even};
  endfunction

  // VECTOR STATE
  typedef struct {
    longint cycle;
    int     width;
    int     avg;
    int     kp;
    int     ki;
    int     init_freq;
    bit     bypass;
    bit     green;
    bit     restart;
  } setting_line_t;

  typedef struct {
    longint cycle;
    bit     lock;
    int     freq;
    bit     error;   // a stream error came since the read before
  } status_line_t;

  logic [26:0]   vector_stream[$];
  logic [25:0]   vector_expect[$];
  setting_line_t vector_settings[$];
  status_line_t  vector_status[$];
  longint        vector_row_start[$];
  int            vector_row_pairs[$];
  longint        vector_base = 0;
  int            vector_pair = 0;
  int            vector_row = 0;
  int            vector_row_seen = 0;
  bit            vector_in_row = 1'b0;
  int            vector_mismatches = 0;
  bit            vector_last_lock = 1'b0;
  int            vector_last_period = 0;
  int            vector_last_pairs = 0;
  longint        vector_last_sol = 0;

  // pixel rate within output rows
  longint        row_first_cycle = 0;
  longint        row_last_cycle = 0;
  longint        rate_pixels = 0;
  longint        rate_cycles = 0;

  // EXPECTED ROWS
  typedef struct {
    longint start;                             // s(r+2), or the nominal start of a last row
    int     pairs;
    bit     sof;
    bit     optional;                          // may be missing; later rows of its frame then too
    int     frame;
    int     kind;
    int     key;
    int     row;
    bit     green;
    bit     differ;                            // gains are known not to be unit
    bit     unchecked;                         // data not compared
  } expected_row_t;

  expected_row_t expected_rows[$];
  int            check_mode = CHECK_OFF;
  int            latency = -1;                 // D, measured on the first output row of the run
  bit            in_row = 1'b0;
  expected_row_t current_row;
  int            row_pair = 0;
  int            row_mismatches = 0;

  function automatic void drop_expected_rows();
    expected_rows.delete();
    in_row = 1'b0;
    vector_in_row = 1'b0;
  endfunction

  function automatic void note_latency(longint delay);
    if (delay < 0 || delay > 16) begin
      fail($sformatf("first output row leaves %0d cycles after its reference sol, outside 0 to 16", delay));
      return;
    end
    latency = int'(delay);
  endfunction

  function automatic void compare_self_pair();
    logic [23:0] want;
    want = pixel_pair(current_row.kind, current_row.key, current_row.row, row_pair, current_row.green);
    if (pix_out_data !== want && !current_row.unchecked) begin
      row_mismatches++;
      if (!current_row.differ && row_mismatches <= 2)
        fail($sformatf("frame %0d row %0d pair %0d: pix_out_data 0x%06h, expected 0x%06h",
                       current_row.frame, current_row.row, row_pair, pix_out_data, want));
    end
    row_pair++;
    if (row_pair == current_row.pairs) begin
      in_row = 1'b0;
      if (current_row.differ && !current_row.unchecked && row_mismatches == 0)
        fail($sformatf("frame %0d row %0d equals the input although its gains are not unit",
                       current_row.frame, current_row.row));
      else if (!current_row.differ && row_mismatches > 2)
        fail($sformatf("frame %0d row %0d: %0d of %0d pairs differ", current_row.frame, current_row.row,
                       row_mismatches, current_row.pairs));
    end
  endfunction

  function automatic void check_self();
    longint now = pix_cycle;
    int     slack = (latency < 0) ? 16 : latency;

    if (in_row) begin
      if (!pix_out_valid) begin
        fail($sformatf("frame %0d row %0d stops after %0d of %0d pairs", current_row.frame, current_row.row,
                       row_pair, current_row.pairs));
        in_row = 1'b0;
      end else begin
        if (pix_out_sof || pix_out_sol)
          fail($sformatf("frame %0d row %0d pair %0d carries sof %b sol %b", current_row.frame, current_row.row,
                         row_pair, pix_out_sof, pix_out_sol));
        compare_self_pair();
      end
      return;
    end

    // overdue rows
    while (expected_rows.size() > 0 && now > expected_rows[0].start + slack) begin
      if (!expected_rows[0].optional) begin
        fail($sformatf("frame %0d row %0d did not start at cycle %0d", expected_rows[0].frame, expected_rows[0].row,
                       expected_rows[0].start + slack));
        void'(expected_rows.pop_front());
      end else begin
        int frame = expected_rows[0].frame;
        while (expected_rows.size() > 0 && expected_rows[0].frame == frame && expected_rows[0].optional)
          void'(expected_rows.pop_front());
      end
    end

    if (!pix_out_valid) return;

    if (expected_rows.size() == 0 || now < expected_rows[0].start) begin
      fail($sformatf("unexpected output pair 0x%06h (sof %b sol %b)", pix_out_data, pix_out_sof, pix_out_sol));
      return;
    end

    current_row = expected_rows.pop_front();
    if (latency < 0) note_latency(now - current_row.start);
    else if (now != current_row.start + latency)
      fail($sformatf("frame %0d row %0d starts at cycle %0d, expected %0d (D = %0d)", current_row.frame,
                     current_row.row, now, current_row.start + latency, latency));
    if (!pix_out_sol || pix_out_sof !== current_row.sof)
      fail($sformatf("frame %0d row %0d first pair has sof %b sol %b", current_row.frame, current_row.row,
                     pix_out_sof, pix_out_sol));
    in_row = 1'b1;
    row_pair = 0;
    row_mismatches = 0;
    compare_self_pair();
  endfunction

  // VECTOR CHECK
  function automatic void close_vector_row();
    vector_in_row = 1'b0;
    if (vector_row > 0 && vector_row <= vector_row_pairs.size() && vector_row_seen != vector_row_pairs[vector_row - 1])
      fail($sformatf("output row %0d has %0d consecutive valid pairs, expected %0d", vector_row - 1,
                     vector_row_seen, vector_row_pairs[vector_row - 1]));
    rate_pixels += 2 * vector_row_seen;
    rate_cycles += row_last_cycle - row_first_cycle + 1;
  endfunction

  function automatic void check_vectors();
    longint      now = pix_cycle - vector_base;
    logic [25:0] want;

    if (vector_in_row && (!pix_out_valid || pix_out_sol)) close_vector_row();
    if (!pix_out_valid) return;

    if (vector_pair >= vector_expect.size()) begin
      vector_mismatches++;
      if (vector_mismatches <= 5) fail($sformatf("output pair beyond the %0d expected: 0x%06h", vector_expect.size(), pix_out_data));
      return;
    end
    want = vector_expect[vector_pair];
    if ({pix_out_sof, pix_out_sol, pix_out_data} !== want) begin
      vector_mismatches++;
      if (vector_mismatches <= 10)
        fail($sformatf("output pair %0d (row %0d): sof %b sol %b data 0x%06h, expected sof %b sol %b data 0x%06h",
                       vector_pair, vector_row - (pix_out_sol ? 0 : 1), pix_out_sof, pix_out_sol, pix_out_data,
                       want[25], want[24], want[23:0]));
    end
    vector_pair++;

    if (pix_out_sol) begin
      if (vector_row < vector_row_start.size()) begin
        if (latency < 0) note_latency(now - vector_row_start[vector_row]);
        else if (now != vector_row_start[vector_row] + latency)
          fail($sformatf("output row %0d starts at stream cycle %0d, expected %0d (D = %0d)", vector_row, now,
                         vector_row_start[vector_row] + latency, latency));
      end
      vector_row++;
      vector_in_row = 1'b1;
      vector_row_seen = 0;
      row_first_cycle = pix_cycle;
    end
    vector_row_seen++;
    row_last_cycle = pix_cycle;
  endfunction

  // PIXEL MONITOR
  always @(negedge pix_clk) begin
    if (!pix_rst_n) begin
      in_row = 1'b0;
      vector_in_row = 1'b0;
      if (judge && $realtime - pix_reset_fall >= 1.0 &&
          (pix_out_valid !== 1'b0 || pix_out_sof !== 1'b0 || pix_out_sol !== 1'b0 || pix_out_data !== 24'h0))
        fail($sformatf("pixel outputs during pix_rst_n: valid %b sof %b sol %b data 0x%06h", pix_out_valid,
                       pix_out_sof, pix_out_sol, pix_out_data));
    end else if (check_mode == CHECK_SELF) begin
      check_self();
    end else if (check_mode == CHECK_VECTORS) begin
      check_vectors();
    end
  end

  // STREAM DRIVER
  typedef struct {
    int kind;
    int key;
    int pairs;
    int rows;
    int period;
    bit alternate;                             // periods alternate between period and period + 1
    bit green;
    int extra_gap;                             // cycles beyond 3T before the next frame
    bit expect_out;
    int differ_from;                           // rows with gains known not to be unit
    int differ_to;
    int unchecked_to;                          // rows up to this one are not compared
    bit garbage;                               // noise on data, sof and sol while valid is low
  } frame_t;

  int frame_count = 0;
  int key_count = 100;

  function automatic frame_t frame(int kind, int pairs, int rows, int period, bit green);
    frame_t f;
    f.kind = kind;
    f.key = ++key_count;
    f.pairs = pairs;
    f.rows = rows;
    f.period = period;
    f.alternate = 1'b0;
    f.green = green;
    f.extra_gap = 0;
    f.expect_out = 1'b1;
    f.differ_from = -1;
    f.differ_to = -1;
    f.unchecked_to = -1;
    f.garbage = 1'b0;
    return f;
  endfunction

  task automatic idle(int cycles, bit garbage = 1'b0);
    repeat (cycles) begin
      @(negedge pix_clk);
      pix_in_valid = 1'b0;
      if (garbage) begin
        pix_in_sof = 1'($urandom);
        pix_in_sol = 1'($urandom);
        pix_in_data = 24'($urandom);
      end else begin
        pix_in_sof = 1'b0;
        pix_in_sol = 1'b0;
        pix_in_data = 24'h0;
      end
    end
  endtask

  task automatic idle_until(longint cycle);
    if (pix_cycle + 1 < cycle) idle(int'(cycle - pix_cycle - 1));
  endtask

  function automatic void push_row(frame_t f, int id, int row, longint start, bit optional, int resets);
    expected_row_t e;
    if (!f.expect_out || resets != pix_resets) return;
    e.start = start;
    e.pairs = f.pairs;
    e.sof = (row == 0);
    e.optional = optional;
    e.frame = id;
    e.kind = f.kind;
    e.key = f.key;
    e.row = row;
    e.green = f.green;
    e.differ = (row >= f.differ_from && row <= f.differ_to);
    e.unchecked = (row <= f.unchecked_to);
    expected_rows.push_back(e);
  endfunction

  // one line, with an extra sol on pair extra_sol
  task automatic send_line(frame_t f, int row, bit sof, int pairs, output longint sol_cycle, input int extra_sol = -1,
                           input int push_id = -1, input int push_row_index = -1, input bit push_optional = 1'b0);
    int resets = pix_resets;
    for (int c = 0; c < pairs; c++) begin
      @(negedge pix_clk);
      pix_in_valid = 1'b1;
      pix_in_sof = sof && c == 0;
      pix_in_sol = c == 0 || c == extra_sol;
      pix_in_data = pixel_pair(f.kind, f.key, row, c, f.green);
      if (c == 0) begin
        sol_cycle = pix_cycle;
        if (push_row_index >= 0) push_row(f, push_id, push_row_index, pix_cycle, push_optional, resets);
      end
    end
    @(negedge pix_clk);
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_sol = 1'b0;
    pix_in_data = 24'h0;
  endtask

  // one line whose sol is presented at the given cycle, at least a cycle ahead
  task automatic send_line_at(frame_t f, int row, bit sof, int pairs, longint cycle);
    longint sol_cycle;
    idle(1);
    idle_until(cycle);
    send_line(f, row, sof, pairs, sol_cycle);
    if (sol_cycle != cycle) fail($sformatf("line sent at cycle %0d, planned for %0d", sol_cycle, cycle));
  endtask

  // whole frame, then idle until 3T + extra_gap after the last sol
  task automatic drive_frame(frame_t f, int periods[$]);
    longint sol_at[$];
    int     resets = pix_resets;
    int     id = ++frame_count;
    int     last_period;
    for (int r = 0; r < f.rows; r++) begin
      for (int c = 0; c < f.pairs; c++) begin
        @(negedge pix_clk);
        pix_in_valid = 1'b1;
        pix_in_sof = (r == 0 && c == 0);
        pix_in_sol = (c == 0);
        pix_in_data = pixel_pair(f.kind, f.key, r, c, f.green);
        if (c == 0) begin
          sol_at.push_back(pix_cycle);
          if (r >= 2) push_row(f, id, r - 2, pix_cycle, 1'b0, resets);
        end
      end
      if (r < f.rows - 1) idle(periods[r] - f.pairs, f.garbage);
    end
    last_period = (f.rows >= 2) ? int'(sol_at[f.rows - 1] - sol_at[f.rows - 2]) : f.period;
    for (int r = (f.rows >= 2 ? f.rows - 2 : 0); r < f.rows; r++)
      push_row(f, id, r, sol_at[f.rows - 1] + (r - f.rows + 3) * last_period, 1'b0, resets);
    idle(int'(sol_at[f.rows - 1] + 3 * last_period + f.extra_gap - pix_cycle - 1), f.garbage);
  endtask

  task automatic send_frame(frame_t f);
    int periods[$];
    for (int r = 1; r < f.rows; r++) periods.push_back(f.period + (f.alternate ? (r - 1) % 2 : 0));
    drive_frame(f, periods);
  endtask

  // waits until every expected row has left
  task automatic drain(string what);
    int limit = 20000;
    while ((expected_rows.size() > 0 || in_row) && limit > 0) begin
      @(negedge pix_clk);
      limit--;
    end
    if (limit == 0) fail($sformatf("%s: %0d expected output rows never came", what, expected_rows.size()));
  endtask

  // STREAM ERRORS
  task automatic clear_errors();
    logic [31:0] unused[$];
    ahb_run('{wr(REG_STATUS, 32'h2), wr(REG_IRQ_STATUS, 32'h7)}, unused);
  endtask

  task automatic expect_stream_error(bit set, string what);
    logic [31:0] got[$];
    repeat (20) @(negedge hclk);
    ahb_run('{rd(REG_STATUS), rd(REG_IRQ_STATUS), rd(REG_IRQ_ENABLE)}, got);
    if (got[0][1] !== set) fail($sformatf("%s: STATUS.STREAM_ERROR is %b, expected %b", what, got[0][1], set));
    if (got[1][2] !== set) fail($sformatf("%s: IRQ_STATUS stream error bit is %b, expected %b", what, got[1][2], set));
    @(negedge hclk);
    if (irq !== (|(got[1][2:0] & got[2][2:0])))
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, got[1], got[2]));
    if (set) begin
      clear_errors();
      repeat (2) @(negedge hclk);
      ahb_run('{rd(REG_STATUS), rd(REG_IRQ_STATUS)}, got);
      if (got[0][1] !== 1'b0 || got[1][2] !== 1'b0)
        fail($sformatf("%s: error bits stay set after write-1-to-clear (STATUS 0x%0h, IRQ_STATUS 0x%0h)", what, got[0], got[1]));
      @(negedge hclk);
      if (irq !== 1'b0) fail($sformatf("%s: irq stays high after the clear", what));
    end
  endtask

  // VECTOR FILES
  function automatic bit read_lines(string path, output string lines[$]);
    int    fd;
    string line;
    lines = {};
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    while ($fgets(line, fd) > 0) begin
      int first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t")) first++;
      if (first >= line.len() || line[first] == "\n" || line[first] == "\r" || line[first] == "#" || line[first] == "/")
        continue;
      lines.push_back(line);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string  case_dir = "tests/cases";
    string  folder;
    string  lines[$];
    string  key;
    longint value;
    int     cycles = -1;
    int     pairs = -1;
    int     statuses = -1;
    int     setting_count = -1;
    int     harmonics = -1;
    int     frame_ids[$];
    int     aborted_ids[$];
    longint sols[$];
    int     rows = 0;

    void'($value$plusargs("case_dir=%s", case_dir));
    folder = {case_dir, "/", name, "/"};
    vector_stream.delete();
    vector_expect.delete();
    vector_settings.delete();
    vector_status.delete();
    vector_row_start.delete();
    vector_row_pairs.delete();

    if (!read_lines({folder, "meta.txt"}, lines)) begin
      fail($sformatf("case %s: %smeta.txt cannot be read", name, folder));
      return 1'b0;
    end
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%s %d", key, value) != 2) continue;
      case (key)
        "cycles":    cycles = int'(value);
        "pairs":     pairs = int'(value);
        "statuses":  statuses = int'(value);
        "settings":  setting_count = int'(value);
        "harmonics": harmonics = int'(value);
        default: ;
      endcase
    end
    if (harmonics != flc_pkg::HARMONICS) begin
      fail($sformatf("case %s was made for %0d harmonics, the design has %0d", name, harmonics, flc_pkg::HARMONICS));
      return 1'b0;
    end

    if (!read_lines({folder, "stream.hex"}, lines)) begin
      fail($sformatf("case %s: stream.hex cannot be read", name));
      return 1'b0;
    end
    foreach (lines[i]) begin
      logic [26:0] word;
      if ($sscanf(lines[i], "%h", word) == 1) vector_stream.push_back(word);
    end

    if (!read_lines({folder, "expect.hex"}, lines)) begin
      fail($sformatf("case %s: expect.hex cannot be read", name));
      return 1'b0;
    end
    foreach (lines[i]) begin
      logic [25:0] word;
      if ($sscanf(lines[i], "%h", word) == 1) vector_expect.push_back(word);
    end

    if (!read_lines({folder, "settings.txt"}, lines)) begin
      fail($sformatf("case %s: settings.txt cannot be read", name));
      return 1'b0;
    end
    foreach (lines[i]) begin
      setting_line_t s;
      int bypass, green, restart;
      if ($sscanf(lines[i], "%d %d %d %d %d %d %d %d %d", s.cycle, s.width, s.avg, s.kp, s.ki, s.init_freq,
                  bypass, green, restart) == 9) begin
        s.bypass = bypass[0];
        s.green = green[0];
        s.restart = restart[0];
        vector_settings.push_back(s);
      end
    end

    if (!read_lines({folder, "status.txt"}, lines)) begin
      fail($sformatf("case %s: status.txt cannot be read", name));
      return 1'b0;
    end
    foreach (lines[i]) begin
      status_line_t s;
      int lock;
      int error;
      error = 0;
      if ($sscanf(lines[i], "%d %d %d %d", s.cycle, lock, s.freq, error) == 4 ||
          $sscanf(lines[i], "%d %d %d", s.cycle, lock, s.freq) == 3) begin
        s.lock = lock[0];
        s.error = error[0];
        vector_status.push_back(s);
      end
    end

    if (!read_lines({folder, "rows.txt"}, lines)) begin
      fail($sformatf("case %s: rows.txt cannot be read", name));
      return 1'b0;
    end
    foreach (lines[i]) begin
      int     frame_id;
      int     row;
      longint sol;
      if ($sscanf(lines[i], "%d %d %d", frame_id, row, sol) == 3) begin
        frame_ids.push_back(frame_id);
        sols.push_back(sol);
      end
    end

    // A frame ended by a stream error has no last two output rows. The file is
    // written only for cases with such a frame.
    if (read_lines({folder, "aborted.txt"}, lines)) begin
      foreach (lines[i]) begin
        int frame_id;
        if ($sscanf(lines[i], "%d", frame_id) == 1) aborted_ids.push_back(frame_id);
      end
    end

    if (vector_stream.size() != cycles || vector_expect.size() != pairs || vector_status.size() != statuses ||
        vector_settings.size() != setting_count) begin
      fail($sformatf("case %s: files hold %0d cycles, %0d pairs, %0d statuses, %0d settings; meta.txt says %0d, %0d, %0d, %0d",
                     name, vector_stream.size(), vector_expect.size(), vector_status.size(), vector_settings.size(),
                     cycles, pairs, statuses, setting_count));
      return 1'b0;
    end

    // nominal start of every output row: s(r+2), or s(H-1) + T and s(H-1) + 2T for the last two rows
    for (int first = 0; first < sols.size(); ) begin
      int     last = first;
      int     height;
      longint period;
      while (last + 1 < sols.size() && frame_ids[last + 1] == frame_ids[first]) last++;
      height = last - first + 1;
      period = (height >= 2) ? sols[last] - sols[last - 1] : 0;
      for (int r = 0; r < height; r++) begin
        if (r + 2 < height)
          vector_row_start.push_back(sols[first + r + 2]);
        else if (!(frame_ids[first] inside {aborted_ids}))
          vector_row_start.push_back(sols[last] + (r - height + 3) * period);
      end
      vector_last_period = int'(period);
      vector_last_sol = sols[last];
      first = last + 1;
    end

    foreach (vector_expect[i]) begin
      if (vector_expect[i][24]) vector_row_pairs.push_back(0);
      if (vector_row_pairs.size() > 0) vector_row_pairs[vector_row_pairs.size() - 1]++;
    end
    if (vector_row_pairs.size() > 0) vector_last_pairs = vector_row_pairs[vector_row_pairs.size() - 1];
    if (vector_row_pairs.size() != vector_row_start.size())
      fail($sformatf("case %s: rows.txt lists %0d rows, expect.hex has %0d output rows", name, vector_row_start.size(),
                     vector_row_pairs.size()));

    $display("case %s: %0d cycles, %0d output pairs, %0d rows, %0d settings, %0d status checks", name,
             vector_stream.size(), vector_expect.size(), vector_row_start.size(), vector_settings.size(),
             vector_status.size());
    return 1'b1;
  endfunction

  task automatic apply_setting_line(setting_line_t s);
    settings_t v;
    v.bypass = s.bypass;
    v.green = s.green;
    v.width = s.width;
    v.avg = s.avg;
    v.kp = s.kp;
    v.ki = s.ki;
    v.init_freq = s.init_freq;
    commit(v, s.restart);
  endtask

  // STATUS, TRACK_FREQ and the lock interrupts against a status line
  task automatic check_status_line(status_line_t s, int index);
    logic [31:0] got[$];
    logic [31:0] unused[$];
    ahb_run('{rd(REG_STATUS), rd(REG_TRACK_FREQ), rd(REG_IRQ_STATUS)}, got);
    if (got[0][0] !== s.lock || got[0][1] !== s.error || got[1] !== s.freq)
      fail($sformatf("status line %0d (stream cycle %0d): STATUS 0x%0h TRACK_FREQ %0d, expected LOCK %b, ERROR %b, TRACK_FREQ %0d",
                     index, s.cycle, got[0], got[1], s.lock, s.error, s.freq));
    if (s.lock && !vector_last_lock && !got[2][0])
      fail($sformatf("status line %0d: lock was gained without the lock-gained interrupt (IRQ_STATUS 0x%0h)", index, got[2]));
    if (!s.lock && vector_last_lock && !got[2][1])
      fail($sformatf("status line %0d: lock was lost without the lock-lost interrupt (IRQ_STATUS 0x%0h)", index, got[2]));
    if (got[2][2] !== s.error)
      fail($sformatf("status line %0d: stream error interrupt %b, expected %b (IRQ_STATUS 0x%0h)", index, got[2][2],
                     s.error, got[2]));
    if (s.error) ahb_run('{wr(REG_STATUS, 32'h2)}, unused);
    vector_last_lock = s.lock;
    @(negedge hclk);
    if (irq !== (got[2][2:0] != 3'b0)) fail($sformatf("status line %0d: irq is %b with IRQ_STATUS 0x%0h", index, irq, got[2]));
    if (got[2][2:0] != 3'b0) begin
      ahb_run('{wr(REG_IRQ_STATUS, got[2])}, unused);
      repeat (2) @(negedge hclk);
      if (irq !== 1'b0) fail($sformatf("status line %0d: irq stays high after the clear", index));
    end
  endtask

  task automatic run_case(string name, bit first);
    int next_setting = 0;
    int next_status = 0;
    int limit;

    if (!load_case(name)) return;
    set_deadline((vector_stream.size() + 30000) * period_ns / 1000.0);

    check_mode = CHECK_OFF;
    if (first) power_up(10);
    else both_reset_pulse(3);
    write_reg(REG_IRQ_ENABLE, 32'h7);
    vector_last_lock = 1'b0;
    vector_pair = 0;
    vector_row = 0;
    vector_in_row = 1'b0;
    vector_mismatches = 0;

    for (int i = 0; i < vector_stream.size(); i++) begin
      @(negedge pix_clk);
      if (i == 0) begin
        vector_base = pix_cycle;
        check_mode = CHECK_VECTORS;
      end
      {pix_in_valid, pix_in_sof, pix_in_sol, pix_in_data} = vector_stream[i];
      while (next_setting < vector_settings.size() && vector_settings[next_setting].cycle <= i) begin
        automatic setting_line_t s = vector_settings[next_setting];
        fork apply_setting_line(s); join_none
        next_setting++;
      end
      while (next_status < vector_status.size() && vector_status[next_status].cycle <= i) begin
        automatic status_line_t s = vector_status[next_status];
        automatic int index = next_status;
        fork check_status_line(s, index); join_none
        next_status++;
      end
    end
    idle(1);

    limit = 3 * vector_last_period + 100;
    while (vector_pair < vector_expect.size() && limit > 0) begin
      @(negedge pix_clk);
      limit--;
    end
    idle(20);
    ahb_lock.get(1);
    ahb_lock.put(1);
    if (vector_pair != vector_expect.size() || vector_mismatches != 0)
      fail($sformatf("case %s: %0d of %0d output pairs seen, %0d differ", name, vector_pair, vector_expect.size(),
                     vector_mismatches));
    else
      $display("case %s: %0d output pairs match", name, vector_pair);
    check_mode = CHECK_OFF;
  endtask

  // After a case that ends locked, a restart must drop the lock with the lock-lost
  // interrupt, and a pixel reset must then clear TRACK_FREQ without one.
  task automatic lock_epilogue(string name);
    setting_line_t last;
    settings_t     s;
    frame_t        f;
    logic [31:0]   got[$];

    if (vector_status.size() == 0 || vector_settings.size() == 0 || !vector_status[vector_status.size() - 1].lock) return;
    last = vector_settings[vector_settings.size() - 1];
    idle_until(vector_base + vector_last_sol + 3 * vector_last_period + 10);
    s.bypass = last.bypass;
    s.green = last.green;
    s.width = last.width;
    s.avg = last.avg;
    s.kp = last.kp;
    s.ki = last.ki;
    s.init_freq = last.init_freq;
    configure(s, 1'b1);
    expect_reg(REG_STATUS, 32'h1, {name, " before the restart: STATUS"});

    check_mode = CHECK_SELF;
    f = frame(FLAT, vector_last_pairs, 2, vector_last_period, s.green);
    send_frame(f);
    drain({name, " restart frame"});
    ahb_run('{rd(REG_STATUS), rd(REG_TRACK_FREQ), rd(REG_IRQ_STATUS)}, got);
    if (got[0] !== 32'h0 || got[1] !== s.init_freq || got[2] !== 32'h2)
      fail($sformatf("%s after a restart: STATUS 0x%0h TRACK_FREQ %0d IRQ_STATUS 0x%0h, expected 0, %0d, lock lost (0x2)",
                     name, got[0], got[1], got[2], s.init_freq));
    @(negedge hclk);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with lock lost enabled and pending", name));
    write_reg(REG_IRQ_STATUS, 32'h2);

    pix_reset_pulse(RESET_NS);
    repeat (4) @(negedge hclk);
    ahb_run('{rd(REG_STATUS), rd(REG_TRACK_FREQ), rd(REG_IRQ_STATUS)}, got);
    if (got[0] !== 32'h0 || got[1] !== 32'h0 || got[2] !== 32'h0)
      fail($sformatf("%s after a pixel reset: STATUS 0x%0h TRACK_FREQ %0d IRQ_STATUS 0x%0h, expected all 0", name, got[0],
                     got[1], got[2]));
    check_mode = CHECK_OFF;
  endtask

  // TESTS
  task automatic start_self(real microseconds);
    set_deadline(microseconds);
    power_up(10);
    latency = -1;
    check_mode = CHECK_SELF;
    wait_walk();
  endtask

  task automatic test_workload();
    real rate;
    rate_pixels = 0;
    rate_cycles = 0;
    run_case("workload", 1'b1);
    if (rate_cycles > 0) begin
      rate = real'(rate_pixels) / (real'(rate_cycles) * clock_period_ns) * 1000.0;
      $display("FIGURE pixel_rate_mps %0.3f", rate);
      if (rate_pixels != 2 * rate_cycles)
        fail($sformatf("%0d output pixels in %0d row cycles: %0.3f Mpixel/s", rate_pixels, rate_cycles, rate));
    end else begin
      fail("workload: no output row to measure the pixel rate on");
    end
  endtask

  task automatic test_cases();
    string list = "";
    string names[$];
    int    from = 0;
    void'($value$plusargs("cases=%s", list));
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (names.size() == 0) fail("+cases= names no case");
    foreach (names[i]) begin
      run_case(names[i], i == 0);
      lock_epilogue(names[i]);
    end
  endtask

  // REGISTER TEST
  task automatic test_regs();
    logic [31:0] got[$];
    logic [31:0] value;
    logic [11:0] unmapped[$];
    settings_t   s;
    frame_t      f;
    int          event_at;

    set_deadline(600.0);
    #($urandom_range(1, 30));
    @(negedge hclk);
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #1 judge = 1'b1;
    repeat (5) @(negedge hclk);

    // reset values, read from the first cycle after hresetn rises
    check_mode = CHECK_SELF;
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
    ahb_run('{rd(REG_STATUS), rd(REG_TRACK_FREQ), rd(REG_IRQ_STATUS), rd(REG_IRQ_ENABLE), rd(REG_ZONE_WIDTH),
              rd(REG_INIT_FREQ), rd(REG_LOOP_GAIN), rd(REG_AVG_GAIN), rd(REG_CTRL)}, got, 1'b1);
    if (got[0] !== 32'h0) fail($sformatf("STATUS resets to 0x%08h", got[0]));
    if (got[1] !== 32'h0) fail($sformatf("TRACK_FREQ resets to 0x%08h", got[1]));
    if (got[2] !== 32'h0) fail($sformatf("IRQ_STATUS resets to 0x%08h", got[2]));
    if (got[3] !== 32'h0) fail($sformatf("IRQ_ENABLE resets to 0x%08h", got[3]));
    if (got[4] !== 32'd60) fail($sformatf("ZONE_WIDTH resets to 0x%08h", got[4]));
    if (got[5] !== RESET_INIT_FREQ) fail($sformatf("INIT_FREQ resets to 0x%08h", got[5]));
    if (got[6] !== 32'h0006_0008) fail($sformatf("LOOP_GAIN resets to 0x%08h", got[6]));
    if (got[7] !== RESET_AVG_GAIN) fail($sformatf("AVG_GAIN resets to 0x%08h", got[7]));
    if ((got[8] & 32'hFFFF_FFFB) !== 32'h0) fail($sformatf("CTRL resets to 0x%08h", got[8]));
    wait_taken("word sent after reset");
    expect_reg(REG_CTRL, 32'h0, "CTRL once the word after reset is taken");

    // read and write with clamps
    begin
      int width_in[$]  = '{32, 64, 0, 31, 33, 45, 63, 65, 127, 40, 60};
      int width_out[$] = '{32, 64, 32, 32, 32, 44, 62, 64, 64, 40, 60};
      int freq_in[$]   = '{0, 5153, 5154, 5155, 57266, 57267, 65535, 4660, 43981, RESET_INIT_FREQ};
      int freq_out[$]  = '{5154, 5154, 5154, 5155, 57266, 57266, 57266, 5154, 43981, RESET_INIT_FREQ};
      logic [31:0] gain_in[$] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0006_0008};
      foreach (width_in[i]) begin
        write_reg(REG_ZONE_WIDTH, width_in[i]);
        expect_reg(REG_ZONE_WIDTH, width_out[i], $sformatf("ZONE_WIDTH after writing %0d", width_in[i]));
      end
      foreach (freq_in[i]) begin
        write_reg(REG_INIT_FREQ, freq_in[i]);
        expect_reg(REG_INIT_FREQ, freq_out[i], $sformatf("INIT_FREQ after writing %0d", freq_in[i]));
      end
      foreach (gain_in[i]) begin
        write_reg(REG_LOOP_GAIN, gain_in[i]);
        expect_reg(REG_LOOP_GAIN, gain_in[i], "LOOP_GAIN");
      end
    end
    write_reg(REG_AVG_GAIN, 32'hFFFF_FFFF);
    expect_reg(REG_AVG_GAIN, 32'hF, "AVG_GAIN after writing all ones");
    write_reg(REG_AVG_GAIN, 32'hFFFF_FFF5);
    expect_reg(REG_AVG_GAIN, 32'h5, "AVG_GAIN after writing 0xFFFFFFF5");
    write_reg(REG_AVG_GAIN, 32'd10);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writing all ones");
    write_reg(REG_IRQ_ENABLE, 32'h5);
    expect_reg(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_CTRL, 32'hFFFF_FFF3);
    expect_reg(REG_CTRL, 32'h3, "CTRL after writing 0xFFFFFFF3");
    write_reg(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h1, "CTRL after writing 1");
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, "CTRL after writing 0");

    // read-only registers ignore writes
    read_reg(REG_TRACK_FREQ, value);
    ahb_run('{wr(REG_STATUS, 32'hFFFF_FFFF), wr(REG_TRACK_FREQ, 32'hFFFF_FFFF), wr(REG_IRQ_STATUS, 32'hFFFF_FFFF)}, got);
    expect_reg(REG_STATUS, 32'h0, "STATUS after writing all ones");
    expect_reg(REG_TRACK_FREQ, value, "TRACK_FREQ after writing all ones");
    expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing all ones");

    // haddr[1:0] and hsize are not decoded
    begin
      beat_t b = wr(REG_ZONE_WIDTH | 12'h3, 32'd50);
      b.size = 3'd0;
      ahb_run('{b}, got);
      expect_reg(REG_ZONE_WIDTH | 12'h1, 32'd50, "ZONE_WIDTH written as a byte at offset 0x07, read at 0x05");
      b = rd(REG_LOOP_GAIN | 12'h2);
      b.size = 3'd1;
      ahb_run('{wr(REG_LOOP_GAIN, 32'h1234_5678), b}, got);
      if (got[0] !== 32'h1234_5678) fail($sformatf("LOOP_GAIN read as a halfword at 0x0E gives 0x%08h", got[0]));
    end

    // unmapped offsets
    for (int a = 12'h024; a < 12'h040; a += 4) unmapped.push_back(12'(a));
    unmapped.push_back(12'h040);
    unmapped.push_back(12'h080);
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h200);
    unmapped.push_back(12'h400);
    unmapped.push_back(12'h800);
    unmapped.push_back(12'hFFC);
    for (int a = 0; a <= 12'h20; a += 4) unmapped.push_back(12'(12'h800 | a));
    for (int a = 0; a <= 12'h20; a += 4) unmapped.push_back(12'(12'h040 | a));
    s = reset_settings();
    s.width = 50;
    s.kp = 16'h5678;
    s.ki = 16'h1234;
    commit(s, 1'b0);
    wait_taken("settings before the unmapped writes");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "unmapped offset");
    end
    expect_settings(s, "after writes to unmapped offsets");
    expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unmapped offsets");
    expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes to unmapped offsets");

    // back-to-back transfers
    ahb_run('{wr(REG_ZONE_WIDTH, 32'd36), rd(REG_ZONE_WIDTH), wr(REG_LOOP_GAIN, 32'hCAFE_F00D), rd(REG_LOOP_GAIN),
              rd(REG_AVG_GAIN), wr(REG_AVG_GAIN, 32'd3), rd(REG_AVG_GAIN), wr(REG_INIT_FREQ, 32'd12345),
              wr(REG_IRQ_ENABLE, 32'h6), rd(REG_INIT_FREQ), rd(REG_IRQ_ENABLE)}, got);
    if (got[0] !== 32'd36 || got[1] !== 32'hCAFE_F00D || got[2] !== RESET_AVG_GAIN || got[3] !== 32'd3 ||
        got[4] !== 32'd12345 || got[5] !== 32'h6)
      fail($sformatf("back-to-back: read %0d 0x%08h %0d %0d %0d 0x%0h, expected 36 0xCAFEF00D %0d 3 12345 0x6",
                     got[0], got[1], got[2], got[3], got[4], got[5], RESET_AVG_GAIN));
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // IDLE, BUSY, no select and no hready are ignored; SEQ is taken
    begin
      beat_t quiet[$];
      beat_t b;
      b = wr(REG_ZONE_WIDTH, 32'd44);
      b.trans = 2'b00;
      quiet.push_back(b);
      b.trans = 2'b01;
      quiet.push_back(b);
      b = wr(REG_ZONE_WIDTH, 32'd44);
      b.sel = 1'b0;
      quiet.push_back(b);
      b = wr(REG_ZONE_WIDTH, 32'd44);
      b.ready = 1'b0;
      quiet.push_back(b);
      b = wr(REG_IRQ_ENABLE, 32'h7);
      b.trans = 2'b01;
      quiet.push_back(b);
      ahb_run(quiet, got);
      expect_reg(REG_ZONE_WIDTH, 32'd36, "ZONE_WIDTH after IDLE, BUSY, unselected and not-ready writes");
      expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a BUSY write");
      b = wr(REG_ZONE_WIDTH, 32'd48);
      b.trans = 2'b11;
      ahb_run('{b}, got);
      expect_reg(REG_ZONE_WIDTH, 32'd48, "ZONE_WIDTH after a SEQ write");
    end

    // stream error interrupt
    s = reset_settings();
    configure(s, 1'b0);
    f = frame(FLAT, 512, 2, 600, 1'b0);
    f.expect_out = 1'b0;
    send_frame(f);
    repeat (20) @(negedge hclk);
    ahb_run('{rd(REG_STATUS), rd(REG_IRQ_STATUS)}, got);
    if (got[0] !== 32'h2 || got[1] !== 32'h4)
      fail($sformatf("zones wider than the line: STATUS 0x%0h IRQ_STATUS 0x%0h, expected 0x2 and 0x4", got[0], got[1]));

    // writes elsewhere leave the pending error alone
    begin
      beat_t elsewhere[$];
      read_reg(REG_TRACK_FREQ, value);
      elsewhere.push_back(wr(REG_STATUS, 32'hFFFF_FFFD));
      elsewhere.push_back(wr(REG_TRACK_FREQ, 32'hFFFF_FFFF));
      foreach (unmapped[i]) elsewhere.push_back(wr(unmapped[i], 32'hFFFF_FFFF));
      ahb_run(elsewhere, got);
      ahb_run('{rd(REG_STATUS), rd(REG_TRACK_FREQ), rd(REG_IRQ_STATUS), rd(REG_IRQ_ENABLE)}, got);
      if (got[0] !== 32'h2 || got[1] !== value || got[2] !== 32'h4 || got[3] !== 32'h0)
        fail($sformatf("read-only and unmapped writes: STATUS 0x%0h TRACK_FREQ %0d IRQ_STATUS 0x%0h IRQ_ENABLE 0x%0h, expected 0x2 %0d 0x4 0",
                       got[0], got[1], got[2], got[3], value));
    end
    @(negedge hclk);
    if (irq !== 1'b0) fail("irq is high with IRQ_ENABLE 0");
    write_reg(REG_IRQ_ENABLE, 32'h3);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) fail("irq is high with only the lock sources enabled");
    write_reg(REG_IRQ_ENABLE, 32'h4);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1) fail("irq stays low with the stream error enabled and pending");
    write_reg(REG_IRQ_STATUS, 32'h3);
    expect_reg(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing the lock bits");
    @(negedge hclk);
    if (irq !== 1'b1) fail("irq falls after clearing other bits");
    write_reg(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h2, "STATUS after writing 1 to LOCK");
    write_reg(REG_STATUS, 32'h2);
    expect_reg(REG_STATUS, 32'h0, "STATUS after clearing STREAM_ERROR");
    expect_reg(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing STATUS.STREAM_ERROR");
    write_reg(REG_IRQ_STATUS, 32'h4);
    expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing the stream error");
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) fail("irq stays high after the clear");

    // a clear in the cycle of a new event loses to the event
    learn_error_cycle(REG_IRQ_STATUS, event_at);
    if (event_at > 3) begin
      clear_against_event(REG_IRQ_STATUS, 32'h4, event_at - 2, 1'b1);
      clear_against_event(REG_IRQ_STATUS, 32'h4, event_at - 1, 1'b1);
      clear_against_event(REG_IRQ_STATUS, 32'h4, event_at, 1'b0);
    end
    learn_error_cycle(REG_STATUS, event_at);
    if (event_at > 3) begin
      clear_against_event(REG_STATUS, 32'h2, event_at - 2, 1'b1);
      clear_against_event(REG_STATUS, 32'h2, event_at - 1, 1'b1);
      clear_against_event(REG_STATUS, 32'h2, event_at, 1'b0);
    end
    drain("register test");
  endtask

  // a first line too short for 60-pixel zones, started at a fixed clock phase
  task automatic error_line_at(int delay_cycles);
    frame_t f = frame(FLAT, 512, 1, 600, 1'b0);
    f.expect_out = 1'b0;
    idle(delay_cycles);
    begin
      longint unused;
      send_line(f, 0, 1'b1, 512, unused);
    end
  endtask

  // Polls a register every hclk cycle from a fixed phase and returns the beat index at
  // which the error first reads 1. That read sees the flop set on the rising edge after
  // its address phase; a write one beat earlier takes effect on that same edge.
  task automatic learn_error_cycle(logic [11:0] addr, output int event_at);
    beat_t       polls[$];
    logic [31:0] got[$];
    logic [31:0] mask = (addr == REG_STATUS) ? 32'h2 : 32'h4;
    clear_errors();
    repeat (1000) @(negedge pix_clk);
    for (int i = 0; i < 500; i++) polls.push_back(rd(addr));
    align_clocks();
    fork
      error_line_at(3);
      ahb_run(polls, got, 1'b1);
    join
    event_at = -1;
    foreach (got[i]) if (event_at < 0 && (got[i] & mask) != 0) event_at = i;
    if (event_at < 0) fail($sformatf("no stream error seen at offset 0x%03h within 500 hclk cycles", addr));
    clear_errors();
  endtask

  task automatic clear_against_event(logic [11:0] addr, logic [31:0] mask, int write_beat, bit stays);
    beat_t       beats[$];
    logic [31:0] got[$];
    logic [31:0] value;
    repeat (1000) @(negedge pix_clk);
    for (int i = 0; i < write_beat; i++) beats.push_back(idle_beat());
    beats.push_back(wr(addr, mask));
    align_clocks();
    fork
      error_line_at(3);
      ahb_run(beats, got, 1'b1);
    join
    repeat (3) @(negedge hclk);
    read_reg(addr, value);
    if (((value & mask) != 0) !== stays) begin
      string want = stays ? "set" : "clear";
      fail($sformatf("write 1 to clear 0x%0h at offset 0x%03h in beat %0d against the event: reads 0x%0h, expected %s",
                     mask, addr, write_beat, value, want));
    end
    clear_errors();
  endtask

  // BYPASS
  task automatic test_bypass();
    settings_t s;
    frame_t    f;
    int        tall_rows[2] = '{2050, 2100};

    start_self(1200.0);
    s = reset_settings();
    s.width = 32;
    configure(s, 1'b1);
    send_frame(frame(FLAT, 512, 4, 560, 1'b0));

    s.green = 1'b1;
    s.width = 64;
    configure(s, 1'b1);
    send_frame(frame(FLAT, 1024, 4, 1040, 1'b1));

    s.bypass = 1'b1;
    s.width = 32;
    configure(s, 1'b0);
    f = frame(NOISE, 512, 4, 528, 1'b0);
    f.garbage = 1'b1;
    send_frame(f);
    f = frame(NOISE, 1024, 4, 1040, 1'b1);
    f.garbage = 1'b1;
    send_frame(f);
    f = frame(NOISE, 960, 6, 1111, 1'b0);
    f.alternate = 1'b1;
    f.garbage = 1'b1;
    send_frame(f);

    // Pair 0 is unit if the estimator rested during bypass, so only pair 1 is judged.
    // A of 0 makes its gains far from unit.
    s.bypass = 1'b0;
    s.avg = 0;
    configure(s, 1'b0);
    f = frame(NOISE, 960, 4, 1111, 1'b0);
    f.alternate = 1'b1;
    f.unchecked_to = 1;
    f.differ_from = 2;
    f.differ_to = 3;
    send_frame(f);

    s.bypass = 1'b1;
    configure(s, 1'b1);
    f = frame(STEP, 512, 6, 560, 1'b0);
    send_frame(f);
    drain("bypass");
    expect_stream_error(1'b0, "bypass run");

    // Frames of more than 2,048 lines, past the 11-bit row count. Each takes
    // about 15 ms.
    set_deadline(35000.0);
    foreach (tall_rows[i]) begin
      send_frame(frame(NOISE, 512, tall_rows[i], 528, 1'b0));
      drain($sformatf("frame of %0d lines", tall_rows[i]));
      expect_stream_error(1'b0, $sformatf("frame of %0d lines", tall_rows[i]));
    end
    expect_latency(9, "bypass run");
  endtask

  // RESETS IN TRAFFIC
  task automatic test_resets();
    settings_t   s;
    frame_t      f;
    logic [31:0] got[$];

    start_self(1200.0);
    s = reset_settings();
    s.width = 32;
    s.green = 1'b1;
    s.init_freq = 30000;
    configure(s, 1'b1);
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(30000, "first frame");

    // pixel reset in row 2, with transfers and a commit while it lasts
    f = frame(FLAT, 512, 6, 560, 1'b1);
    fork
      send_frame(f);
      begin
        wait_cycles(2 * 560 + 200);
        #2 pix_rst_n = 1'b0;
        repeat (2) @(negedge hclk);
        ahb_run('{rd(REG_STATUS), rd(REG_TRACK_FREQ), wr(REG_INIT_FREQ, 32'd40000), ctrl_beat(s, 1'b0), rd(REG_CTRL)}, got);
        if (got[0] !== 32'h0 || got[1] !== 32'h0)
          fail($sformatf("during a pixel reset: STATUS 0x%0h TRACK_FREQ %0d, expected 0 and 0", got[0], got[1]));
        if (got[2][2] !== 1'b1) fail($sformatf("commit during a pixel reset: CTRL reads 0x%0h, UPDATE should stay 1", got[2]));
        repeat (10) @(negedge hclk);
        expect_reg(REG_CTRL, 32'h4, "CTRL while the pixel reset lasts", 32'h4);
        pix_rst_n = 1'b1;
      end
    join
    s.init_freq = 40000;
    wait_taken("commit made during the pixel reset");
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(40000, "after the pixel reset with a commit");
    expect_stream_error(1'b0, "pixel reset in a frame");

    // sof in the first cycle after the pixel reset
    @(negedge pix_clk);
    #2 pix_rst_n = 1'b0;
    #(RESET_NS);
    pix_rst_n = 1'b1;
    f = frame(FLAT, 512, 2, 560, 1'b1);
    f.expect_out = 1'b0;
    send_frame(f);
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(40000, "after the sof that followed the pixel reset");
    expect_stream_error(1'b0, "sof right after a pixel reset");

    // no configuration while hresetn is held
    @(negedge hclk);
    hresetn = 1'b0;
    pix_rst_n = 1'b0;
    repeat (3) @(negedge hclk);
    pix_rst_n = 1'b1;
    f = frame(FLAT, 960, 2, 1000, 1'b0);
    f.expect_out = 1'b0;
    idle(400);
    send_frame(f);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_run('{rd(REG_ZONE_WIDTH), wr(REG_IRQ_ENABLE, 32'h5), rd(REG_IRQ_ENABLE)}, got, 1'b1);
    if (got[0] !== 32'd60 || got[1] !== 32'h5)
      fail($sformatf("transfers from the first cycle after hresetn: ZONE_WIDTH %0d, IRQ_ENABLE 0x%0h, expected 60 and 0x5",
                     got[0], got[1]));
    write_reg(REG_IRQ_ENABLE, 32'h0);
    wait_taken("word after hresetn");
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "reset settings after the late hresetn");

    // hresetn in a frame
    s = reset_settings();
    s.width = 32;
    s.green = 1'b1;
    s.init_freq = 20000;
    configure(s, 1'b1);
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(20000, "before hresetn");
    fork
      send_frame(frame(FLAT, 512, 6, 560, 1'b1));
      begin
        wait_cycles(2 * 560 + 300);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
        ahb_run('{wr(REG_IRQ_ENABLE, 32'h3), rd(REG_IRQ_ENABLE)}, got, 1'b1);
        if (got[0] !== 32'h3) fail($sformatf("write in the first cycle after hresetn: IRQ_ENABLE reads 0x%0h", got[0]));
        write_reg(REG_IRQ_ENABLE, 32'h0);
        expect_settings(reset_settings(), "after hresetn");
        repeat (20) @(negedge hclk);
        expect_track(20000, "status sent again after hresetn");
      end
    join
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "frame after hresetn");
    drain("resets");
    expect_stream_error(1'b0, "resets run");
  endtask

  // MINIMUM RESETS
  task automatic test_min_resets();
    settings_t s;
    frame_t    f;

    // no long start reset: both at 60 ns from whatever state the flops hold
    set_deadline(1200.0);
    #($urandom_range(1, 30));
    @(negedge hclk);
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #1 judge = 1'b1;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
    latency = -1;
    check_mode = CHECK_SELF;
    expect_settings(reset_settings(), "after 60 ns resets");
    wait_walk();
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "after 60 ns resets");

    s = reset_settings();
    s.width = 32;
    s.init_freq = 25000;
    s.green = 1'b1;
    configure(s, 1'b0);

    // pixel reset alone, idle stream
    pix_reset_pulse(RESET_NS);
    wait_taken("word after a 60 ns pixel reset");
    wait_walk();
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(25000, "after a 60 ns pixel reset");

    // pixel reset alone, mid-row
    fork
      begin
        f = frame(FLAT, 512, 4, 560, 1'b1);
        f.extra_gap = 300;
        send_frame(f);
      end
      begin
        wait_cycles(560 + 137);
        pix_reset_pulse(RESET_NS);
      end
    join
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(25000, "after a 60 ns pixel reset in a row");

    // hresetn alone, mid-row
    fork
      send_frame(frame(FLAT, 512, 4, 560, 1'b1));
      begin
        wait_cycles(3 * 560 + 71);
        fabric_reset_pulse(3);
      end
    join
    expect_settings(reset_settings(), "after a 60 ns hresetn");
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "after a 60 ns hresetn in a row");

    // both together, mid-row
    configure(s, 1'b0);
    fork
      begin
        f = frame(FLAT, 512, 4, 560, 1'b1);
        f.extra_gap = 300;
        send_frame(f);
      end
      begin
        wait_cycles(2 * 560 + 20);
        both_reset_pulse(3);
      end
    join
    expect_settings(reset_settings(), "after 60 ns resets together");
    wait_walk();
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "after 60 ns resets together in a row");
    drain("minimum resets");
    expect_stream_error(1'b0, "minimum resets");

    // test mode, with the resets taken straight from the pins
    @(negedge hclk);
    test_mode = 1'b1;
    both_reset_pulse(3);
    wait_walk();
    expect_settings(reset_settings(), "test mode");
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "test mode");
    drain("test mode");

    // A shift scrambles every chained flop, so nothing is judged until both resets have acted.
    check_mode = CHECK_OFF;
    judge = 1'b0;
    openram_model_pkg::collision_check = 1'b0;
    @(negedge pix_clk);
    scan_en = 1'b1;
    scan_in = 8'hA5;
    wait_cycles(40);
    scan_en = 1'b0;
    scan_in = 8'h00;
    @(negedge hclk);
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #1 judge = 1'b1;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
    openram_model_pkg::collision_check = 1'b1;
    test_mode = 1'b0;
    check_mode = CHECK_SELF;
    wait_walk();
    expect_settings(reset_settings(), "after a scan shift");
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "after a scan shift");
    drain("after a scan shift");
    expect_stream_error(1'b0, "after a scan shift");
  endtask

  // RESETS DURING A CONFIGURATION TRANSFER
  task automatic handshake_round(int kind, int offset, settings_t old_settings, settings_t new_settings);
    logic [31:0] unused[$];
    beat_t       beats[$];
    settings_t   want;
    frame_t      f;
    int          pairs;
    string       what;

    what = $sformatf("%s reset %0d cycles after the commit", kind == 0 ? "pixel" : kind == 1 ? "fabric" : "both",
                     offset);
    configure(old_settings, 1'b0);

    beats = '{wr(REG_ZONE_WIDTH, new_settings.width), wr(REG_AVG_GAIN, new_settings.avg),
              wr(REG_LOOP_GAIN, {new_settings.ki[15:0], new_settings.kp[15:0]}), wr(REG_INIT_FREQ, new_settings.init_freq),
              ctrl_beat(new_settings, 1'b0)};
    fork
      ahb_run(beats, unused);
      begin
        repeat (5 + offset) @(negedge hclk);
        if (kind == 1) begin
          hresetn = 1'b0;
        end else if (kind == 2) begin
          hresetn = 1'b0;
          pix_rst_n = 1'b0;
        end else begin
          #2 pix_rst_n = 1'b0;
        end
        #(RESET_NS);
        hresetn = 1'b1;
        pix_rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge hclk);
    wait_taken({what, ", resend"});
    wait_walk();

    want = (kind == 0) ? new_settings : reset_settings();
    expect_settings(want, what);
    pairs = (want.width == 32) ? 512 : 960;
    f = frame(STEP, pairs, 6, pairs + 16, want.green);
    if (!want.bypass) begin
      f.differ_from = 4;
      f.differ_to = 5;
    end
    send_frame(f);
    expect_track(want.init_freq, what);
    expect_stream_error(1'b0, what);
  endtask

  // hclk cycles from the CTRL write until UPDATE reads 0, for one commit and for two back to back
  task automatic measure_transfer(settings_t s, output int single, output int double);
    beat_t       beats[$];
    logic [31:0] got[$];
    for (int pass = 0; pass < 2; pass++) begin
      beats = '{ctrl_beat(s, 1'b0)};
      if (pass == 1) beats.push_back(ctrl_beat(s, 1'b0));
      for (int i = 0; i < 60; i++) beats.push_back(rd(REG_CTRL));
      ahb_run(beats, got);
      begin
        int cycles = -1;
        foreach (got[i]) if (cycles < 0 && !got[i][2]) cycles = i + pass + 1;
        if (cycles < 0) fail("CTRL.UPDATE stays 1 for 60 cycles after a commit");
        if (pass == 0) single = cycles;
        else double = cycles;
      end
      repeat (20) @(negedge hclk);
    end
  endtask

  task automatic test_handshake_resets();
    settings_t old_settings;
    settings_t new_settings;
    int        single;
    int        double;
    int        offsets;

    start_self(10000.0);

    old_settings = reset_settings();
    old_settings.width = 40;
    old_settings.avg = 3;
    old_settings.kp = 100;
    old_settings.ki = 200;
    old_settings.init_freq = 20000;
    new_settings.bypass = 1'b1;
    new_settings.green = 1'b1;
    new_settings.width = 32;
    new_settings.avg = 5;
    new_settings.kp = 16'h0F0F;
    new_settings.ki = 16'hF0F0;
    new_settings.init_freq = 40000;

    // A second word is loaded once the first has finished its four-phase cycle, so
    // double - single is that cycle's length. The sweep starts one cycle before the
    // CTRL write and runs a few cycles past it.
    measure_transfer(old_settings, single, double);
    offsets = (double - single + 4 > 24) ? 24 : double - single + 4;
    void'($value$plusargs("offsets=%d", offsets));
    $display("configuration word taken %0d hclk cycles after the commit, two words %0d; %0d reset offsets", single,
             double, offsets);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < offsets; offset++)
        handshake_round(kind, offset, old_settings, new_settings);
    drain("handshake resets");
  endtask

  // STREAM CONTRACT
  task automatic test_errors();
    settings_t s;
    frame_t    f;
    longint    sol[$];
    longint    at;
    int        id;

    start_self(4000.0);
    s = reset_settings();
    s.width = 32;
    configure(s, 1'b1);
    write_reg(REG_IRQ_ENABLE, 32'h4);
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "clean frame");

    // period moving by two
    begin
      int periods[$] = '{600, 602, 604, 602, 600};
      drive_frame(frame(FLAT, 512, 6, 600, 1'b0), periods);
    end
    expect_stream_error(1'b0, "line period moving by two");

    // frame size change at the minimum vertical blanking
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    send_frame(frame(FLAT, 600, 4, 640, 1'b0));
    expect_stream_error(1'b0, "frame size change at 3T");

    // sol inside a line, while row 0 is read out
    f = frame(FLAT, 512, 4, 600, 1'b0);
    id = ++frame_count;
    send_line(f, 0, 1'b1, 512, at);
    idle(87);
    send_line(f, 1, 1'b0, 512, at);
    idle(87);
    send_line(f, 2, 1'b0, 101, at, 100, id, 0, 1'b0);
    idle(1800);
    expect_stream_error(1'b1, "sol inside a line");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the sol error");

    // valid pair outside a line
    f = frame(FLAT, 512, 4, 600, 1'b0);
    send_line(f, 0, 1'b1, 512, at);
    idle(87);
    send_line(f, 1, 1'b0, 512, at);
    idle(20);
    @(negedge pix_clk);
    pix_in_valid = 1'b1;
    pix_in_data = 24'h123456;
    idle(1800);
    expect_stream_error(1'b1, "valid pair outside a line");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the stray pair");

    // first line of 1,022 and of 2,050 pixels
    f = frame(FLAT, 511, 4, 600, 1'b0);
    send_line(f, 0, 1'b1, 511, at);
    idle(2000);
    expect_stream_error(1'b1, "first line of 1,022 pixels");
    f = frame(FLAT, 1025, 4, 1100, 1'b0);
    send_line(f, 0, 1'b1, 1025, at);
    idle(2000);
    expect_stream_error(1'b1, "first line of 2,050 pixels");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the line length errors");

    // 32 zones of 34 pixels in a line of 1,056
    s.width = 34;
    configure(s, 1'b0);
    f = frame(FLAT, 528, 2, 600, 1'b0);
    f.expect_out = 1'b0;
    send_frame(f);
    expect_stream_error(1'b1, "32 zones wider than the line");
    s.width = 32;
    configure(s, 1'b0);
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the zone width error");

    // later line one pair short, then one pair long
    for (int extra = -1; extra <= 1; extra += 2) begin
      f = frame(FLAT, 512, 4, 600, 1'b0);
      id = ++frame_count;
      send_line(f, 0, 1'b1, 512, at);
      idle(87);
      send_line(f, 1, 1'b0, 512, at);
      idle(87);
      send_line(f, 2, 1'b0, 512 + extra, at, -1, id, 0, 1'b0);
      idle(1800);
      expect_stream_error(1'b1, $sformatf("row 2 of %0d pairs", 512 + extra));
      send_frame(frame(FLAT, 512, 4, 600, 1'b0));
      expect_stream_error(1'b0, "frame after the line count error");
    end

    // period of P + 15
    f = frame(FLAT, 512, 4, 529, 1'b0);
    id = ++frame_count;
    send_line(f, 0, 1'b1, 512, at);
    idle(529 - 513);
    send_line(f, 1, 1'b0, 512, at);
    idle(527 - 513);
    send_line(f, 2, 1'b0, 512, at, -1, id, 0, 1'b1);
    idle(1800);
    expect_stream_error(1'b1, "line period of P + 15");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the blanking error");

    // period falling by three
    f = frame(FLAT, 512, 6, 600, 1'b0);
    id = ++frame_count;
    send_line(f, 0, 1'b1, 512, at);
    idle(87);
    send_line(f, 1, 1'b0, 512, at);
    idle(87);
    send_line(f, 2, 1'b0, 512, at, -1, id, 0, 1'b0);
    idle(597 - 513);
    send_line(f, 3, 1'b0, 512, at, -1, id, 1, 1'b1);
    idle(1800);
    expect_stream_error(1'b1, "line period falling by three");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the period error");

    // Period rising by three. A sol at T + 3 reads either as a period error or as a sol
    // after the frame has ended, so rows 1 and 2 may leave at their last-row starts or not at all.
    f = frame(FLAT, 512, 6, 600, 1'b0);
    id = ++frame_count;
    send_line(f, 0, 1'b1, 512, at);
    idle(87);
    send_line(f, 1, 1'b0, 512, at);
    idle(87);
    send_line(f, 2, 1'b0, 512, at, -1, id, 0, 1'b0);
    push_row(f, id, 1, at + 600, 1'b1, pix_resets);
    push_row(f, id, 2, at + 1200, 1'b1, pix_resets);
    idle(603 - 513);
    send_line(f, 3, 1'b0, 512, at);
    idle(1800);
    expect_stream_error(1'b1, "line period rising by three");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the late sol");

    // sof after three lines, whose last two rows may or may not leave
    f = frame(FLAT, 512, 3, 600, 1'b0);
    id = ++frame_count;
    send_line(f, 0, 1'b1, 512, at);
    idle(87);
    send_line(f, 1, 1'b0, 512, at);
    idle(87);
    send_line(f, 2, 1'b0, 512, at, -1, id, 0, 1'b0);
    push_row(f, id, 1, at + 600, 1'b1, pix_resets);
    push_row(f, id, 2, at + 1200, 1'b1, pix_resets);
    idle(1800 - 513);
    f = frame(FLAT, 512, 4, 600, 1'b0);
    f.expect_out = 1'b0;
    send_frame(f);
    expect_stream_error(1'b1, "sof after three lines");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the odd frame");

    // frame size change one cycle short of 3T
    f = frame(FLAT, 512, 4, 600, 1'b0);
    f.extra_gap = -1;
    send_frame(f);
    f = frame(FLAT, 600, 4, 640, 1'b0);
    f.expect_out = 1'b0;
    send_frame(f);
    expect_stream_error(1'b1, "sof at 3T - 1");
    send_frame(frame(FLAT, 600, 4, 640, 1'b0));
    expect_stream_error(1'b0, "frame after the early sof");

    // sol without sof after the frame has ended, once the last row is out
    f = frame(FLAT, 512, 4, 600, 1'b0);
    f.extra_gap = -(600 - 100);
    send_frame(f);
    f.expect_out = 1'b0;
    send_line(f, 0, 1'b0, 1, at);
    idle(2000);
    expect_stream_error(1'b1, "sol without sof after the frame");
    send_frame(frame(FLAT, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the stray sol");
    drain("stream errors");

    s.bypass = 1'b1;
    configure(s, 1'b0);
    rows_of_ended_frame();
    expect_latency(9, "stream errors");
  endtask

  task automatic expect_latency(int want, string what);
    if (latency != want) fail($sformatf("%s: D is %0d cycles, expected %0d", what, latency, want));
  endtask

  // ROWS OF AN ENDED FRAME
  // After a frame that ended normally, a sof that follows a frame-end error is
  // refused until row H-1 has started at s(H-1) + 2T + 4. Bypass, W 32, cycles
  // counted from the frame's sof.
  // two lines from base, whose rows are due at base + 2T and base + 3T
  task automatic two_line_frame(int pairs, int period, output longint base);
    frame_t ended;
    int     id;
    ended = frame(NOISE, pairs, 2, period, 1'b0);
    id = ++frame_count;
    base = pix_cycle + 100;
    send_line_at(ended, 0, 1'b1, pairs, base);
    send_line_at(ended, 1, 1'b0, pairs, base + period);
    push_row(ended, id, 0, base + 2 * period, 1'b0, pix_resets);
    push_row(ended, id, 1, base + 3 * period, 1'b0, pix_resets);
  endtask

  task automatic rows_of_ended_frame();
    frame_t refused;
    frame_t stray;
    longint base;

    // a 598-pair frame 3 cycles after an early sof, while row 1 of 521 pairs waits
    refused = frame(NOISE, 598, 2, 743, 1'b0);
    refused.expect_out = 1'b0;
    two_line_frame(521, 634, base);
    send_line_at(refused, 0, 1'b1, 1, base + 1271);
    send_line_at(refused, 0, 1'b1, 598, base + 1274);
    send_line_at(refused, 1, 1'b0, 598, base + 2017);
    idle(3 * 743 + 100);
    expect_stream_error(1'b1, "sof 3 cycles after an early sof");
    send_frame(frame(NOISE, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the refused sof");

    // a frame 2,531 cycles after a late sol, whose row 1 would overwrite the waiting row 1
    stray = frame(NOISE, 791, 1, 4093, 1'b0);
    stray.expect_out = 1'b0;
    refused = frame(NOISE, 791, 2, 1075, 1'b0);
    refused.expect_out = 1'b0;
    two_line_frame(791, 4093, base);
    send_line_at(stray, 0, 1'b0, 791, base + 8189);
    send_line_at(refused, 0, 1'b1, 791, base + 10720);
    send_line_at(refused, 1, 1'b0, 791, base + 11795);
    idle(3 * 1075 + 100);
    expect_stream_error(1'b1, "sof after a sol at T + 3");
    send_frame(frame(NOISE, 512, 4, 600, 1'b0));
    expect_stream_error(1'b0, "frame after the late sol");

    // a sof in the cycle that row H-1 starts is refused, one a cycle later accepted
    for (int offset = 4; offset <= 5; offset++) begin
      stray = frame(NOISE, 512, 1, 600, 1'b0);
      stray.expect_out = 1'b0;
      refused = frame(NOISE, 512, 2, 600, 1'b0);
      refused.expect_out = offset == 5;
      two_line_frame(512, 600, base);
      send_line_at(stray, 0, 1'b0, 1, base + 1203);
      idle_until(base + 1800 + offset);
      send_frame(refused);
      expect_stream_error(1'b1, $sformatf("sof at s(H-1) + 2T + %0d after a sol at T + 3", offset));
    end
    send_frame(frame(NOISE, 512, 4, 600, 1'b0));
    drain("rows of an ended frame");
    expect_stream_error(1'b0, "frame after the sof at s(H-1) + 2T + 5");
  endtask

  // RESTART RULES
  task automatic test_restarts();
    settings_t s;
    frame_t    f;

    start_self(1200.0);
    s = reset_settings();
    s.width = 32;
    s.avg = 0;
    s.init_freq = 10000;
    configure(s, 1'b1);
    send_frame(frame(FLAT, 512, 4, 560, 1'b0));
    expect_track(10000, "restart to 10000");

    // commit without restart
    s.init_freq = 20000;
    configure(s, 1'b0);
    send_frame(frame(FLAT, 512, 4, 560, 1'b0));
    expect_track(10000, "commit without restart");

    // two restarts before one sof
    s.init_freq = 30000;
    configure(s, 1'b1);
    s.init_freq = 40000;
    s.green = 1'b1;
    configure(s, 1'b1);
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(40000, "two restarts before one sof");
    f = frame(BRIGHT, 512, 4, 560, 1'b1);
    f.differ_from = 0;
    f.differ_to = 2;
    send_frame(f);
    expect_track(40000, "frame after the double restart");

    // first word after a pixel reset restarts, with an even restart count
    s.init_freq = 50000;
    configure(s, 1'b0);
    send_frame(frame(BRIGHT, 512, 4, 560, 1'b1));
    expect_track(40000, "commit without restart before the pixel reset");
    pix_reset_pulse(RESET_NS);
    wait_taken("word after the pixel reset");
    wait_walk();
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(50000, "first word after a pixel reset, even restart count");

    // and with an odd one
    configure(s, 1'b1);
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(50000, "restart before the second pixel reset");
    s.init_freq = 51000;
    configure(s, 1'b0);
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(50000, "commit without restart before the second pixel reset");
    pix_reset_pulse(RESET_NS);
    wait_taken("word after the second pixel reset");
    wait_walk();
    send_frame(frame(FLAT, 512, 4, 560, 1'b1));
    expect_track(51000, "first word after a pixel reset, odd restart count");

    // First word after hresetn. Four restarts since the last hresetn leave the toggles equal,
    // so only the first-word rule can restart the tracker.
    fabric_reset_pulse(3);
    repeat (10) @(negedge hclk);
    expect_track(51000, "status sent again after hresetn");
    repeat (40) @(negedge hclk);
    wait_taken("word after hresetn");
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    expect_track(RESET_INIT_FREQ, "first word after hresetn");
    drain("restarts");
    expect_stream_error(1'b0, "restarts");
  endtask

  // RESET RELEASE IN TEST MODE
  int out_frames = 0;

  always @(negedge pix_clk)
    if (pix_rst_n && pix_out_valid && pix_out_sof) out_frames++;

  // One reset of three hclk cycles, released on a falling edge at a fixed place in
  // the clock pattern, then a read of addr in every hclk cycle from the first one
  // after the release. Returns the first read whose masked value is nonzero (or
  // zero with zero set), and that value.
  task automatic read_after_release(bit pixel, logic [11:0] addr, logic [31:0] mask, bit zero, output int first,
                                    output logic [31:0] value);
    beat_t       polls[$];
    logic [31:0] got[$];
    for (int i = 0; i < 40; i++) polls.push_back(rd(addr));
    align_clocks();
    if (pixel) pix_rst_n = 1'b0;
    else hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    if (pixel) pix_rst_n = 1'b1;
    else hresetn = 1'b1;
    ahb_run(polls, got, 1'b1);
    first = -1;
    value = 32'h0;
    foreach (got[i])
      if (first < 0 && (((got[i] & mask) == 32'h0) == zero)) begin
        first = i;
        value = got[i];
      end
  endtask

  // A pixel reset, then a two-row frame whose sof comes on the given pix_clk cycle
  // after the release. The frame leaves only if that sof was accepted.
  task automatic sof_after_release(int cycles, output bit accepted);
    frame_t f = frame(FLAT, 512, 2, 528, 1'b0);
    int     frames_seen = out_frames;
    f.expect_out = 1'b0;
    pix_reset_pulse(RESET_NS);
    idle(cycles - 1);
    send_frame(f);
    accepted = out_frames != frames_seen;
  endtask

  // Bisects between 200 cycles, inside the clear walk, and 400, where the bench
  // expects every sof to be accepted
  task automatic first_sof_after_release(output int first);
    int low = 200;
    int high = 400;
    bit accepted;
    first = -1;
    sof_after_release(low, accepted);
    if (accepted) begin
      fail($sformatf("sof %0d cycles after a pixel reset is accepted during the clear walk", low));
      return;
    end
    sof_after_release(high, accepted);
    if (!accepted) begin
      fail($sformatf("sof %0d cycles after a pixel reset is not accepted", high));
      return;
    end
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      sof_after_release(middle, accepted);
      if (accepted) high = middle;
      else low = middle;
    end
    first = high;
  endtask

  // The synchronizers hold each release for two edges of their own clock, and test
  // mode passes the pins straight through. Every response to a release must
  // therefore come later in func than in test mode: two hclk cycles for the pixel
  // reset seen by the fabric, two pix_clk cycles for the pixel reset in its own
  // domain, and two pix_clk cycles for hresetn seen by the pixel domain, which
  // the status returns on the hclk side one or two reads later.
  task automatic test_mode_release();
    settings_t   s;
    logic [31:0] value;
    int          update[2];
    int          status[2];
    int          sof[2];

    start_self(3000.0);
    s = reset_settings();
    s.width = 32;
    s.init_freq = 30000;
    configure(s, 1'b1);
    send_frame(frame(FLAT, 512, 4, 560, 1'b0));
    drain("test mode setup");
    expect_track(30000, "before the release measurements");
    check_mode = CHECK_OFF;

    // hresetn alone: the pixel domain sends its status again
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      read_after_release(1'b0, REG_TRACK_FREQ, 32'hFFFF, 1'b0, status[mode], value);
      if (status[mode] < 0 || value !== 32'd30000)
        fail($sformatf("test_mode %0d: TRACK_FREQ after hresetn reads %0d at read %0d, expected 30000", mode, value,
                       status[mode]));
      wait_taken("word after hresetn");
    end
    configure(s, 1'b0);

    // pixel reset alone: the fabric sends the configuration again
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      read_after_release(1'b1, REG_CTRL, 32'h4, 1'b1, update[mode], value);
      if (update[mode] < 0) fail($sformatf("test_mode %0d: CTRL.UPDATE stays 1 after a pixel reset", mode));
      wait_walk();
    end

    // pixel reset alone: the first sof after the clear walk
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      first_sof_after_release(sof[mode]);
    end
    test_mode = 1'b0;

    $display("hresetn to TRACK_FREQ: read %0d in func, %0d in test mode", status[0], status[1]);
    $display("pix_rst_n to CTRL.UPDATE clear: read %0d in func, %0d in test mode", update[0], update[1]);
    $display("pix_rst_n to the first accepted sof: cycle %0d in func, %0d in test mode", sof[0], sof[1]);
    if (status[0] - status[1] < 1 || status[0] - status[1] > 2)
      fail($sformatf("hresetn release seen by the pixel domain: TRACK_FREQ returns at read %0d in func and %0d in test mode, expected 1 or 2 reads later in func",
                     status[0], status[1]));
    if (update[0] - update[1] != 2)
      fail($sformatf("pix_rst_n release seen by the fabric: CTRL.UPDATE clears at read %0d in func and %0d in test mode, expected 2 reads later in func",
                     update[0], update[1]));
    if (sof[0] - sof[1] != 2)
      fail($sformatf("pix_rst_n release in the pixel domain: first sof accepted on cycle %0d in func and %0d in test mode, expected 2 cycles later in func",
                     sof[0], sof[1]));

    // normal operation again
    wait_taken("word after the last pixel reset");
    check_mode = CHECK_SELF;
    send_frame(frame(FLAT, 960, 4, 1000, 1'b0));
    drain("test mode");
    expect_stream_error(1'b0, "test mode run");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    run_clocks();
    $display("run %s, pix_clk %0.4f ns, hclk 20 ns, seed %0d", test_name, clock_period_ns, seed);

    case (test_name)
      "workload":  test_workload();
      "cases":     test_cases();
      "regs":      test_regs();
      "bypass":    test_bypass();
      "resets":    test_resets();
      "minreset":  test_min_resets();
      "handshake": test_handshake_resets();
      "errors":    test_errors();
      "restarts":  test_restarts();
      "testmode":  test_mode_release();
      default:     fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (latency >= 0) $display("latency D = %0d cycles", latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
