// AHB-Lite slave with the control and status registers of the flicker corrector.
module flc_ahb_regs
  import flc_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,        // bits 1:0 not decoded
  input  logic [1:0]  htrans,       // only NONSEQ and SEQ matter
  input  logic [2:0]  hsize,        // not decoded
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // configuration handshake
  output config_t     cfg_regs,
  output logic        commit,
  output logic        restart_req,
  input  logic        update_busy,
  input  logic        restart_pending,

  // status handshake
  input  logic        st_valid,
  input  status_t     st_word,
  input  logic        prst_active
);

  localparam logic [3:0] CTRL       = 4'd0;
  localparam logic [3:0] ZONE_WIDTH = 4'd1;
  localparam logic [3:0] INIT_FREQ  = 4'd2;
  localparam logic [3:0] LOOP_GAIN  = 4'd3;
  localparam logic [3:0] AVG_GAIN   = 4'd4;
  localparam logic [3:0] STATUS     = 4'd5;
  localparam logic [3:0] TRACK_FREQ = 4'd6;
  localparam logic [3:0] IRQ_STATUS = 4'd7;
  localparam logic [3:0] IRQ_ENABLE = 4'd8;

  // ADDRESS PHASE

  logic       data_write;
  logic       data_read;
  logic [3:0] data_index;
  logic       transfer;
  logic       mapped;

  assign transfer = hsel & hready & htrans[1];
  assign mapped = haddr[11:6] == 6'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_index <= 4'd0;
    end else begin
      data_write <= transfer & mapped & hwrite;
      data_read <= transfer & mapped & !hwrite;
      data_index <= haddr[5:2];
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // WRITE DECODE

  logic write_ctrl;
  logic write_zone_width;
  logic write_init_freq;
  logic write_loop_gain;
  logic write_avg_gain;
  logic write_status;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_ctrl = data_write & (data_index == CTRL);
  assign write_zone_width = data_write & (data_index == ZONE_WIDTH);
  assign write_init_freq = data_write & (data_index == INIT_FREQ);
  assign write_loop_gain = data_write & (data_index == LOOP_GAIN);
  assign write_avg_gain = data_write & (data_index == AVG_GAIN);
  assign write_status = data_write & (data_index == STATUS);
  assign write_irq_status = data_write & (data_index == IRQ_STATUS);
  assign write_irq_enable = data_write & (data_index == IRQ_ENABLE);

  assign commit = write_ctrl & hwdata[2];
  assign restart_req = write_ctrl & hwdata[3];

  // WRITE CLAMPS

  // Limits apply to the whole written word, so 128 gives 64 rather than a wrapped field
  logic [6:0]  zone_width_limited;
  logic [15:0] init_freq_limited;

  always_comb begin
    if (hwdata > 32'd64) begin
      zone_width_limited = 7'd64;
    end else if (hwdata < 32'd32) begin
      zone_width_limited = 7'd32;
    end else begin
      zone_width_limited = {hwdata[6:1], 1'b0};
    end
  end

  always_comb begin
    if (hwdata > {16'd0, FREQ_MAX}) begin
      init_freq_limited = FREQ_MAX;
    end else if (hwdata < {16'd0, FREQ_MIN}) begin
      init_freq_limited = FREQ_MIN;
    end else begin
      init_freq_limited = hwdata[15:0];
    end
  end

  // SETTINGS

  logic        bypass;
  logic        green_phase;
  logic [6:0]  zone_width;
  logic [15:0] init_freq;
  logic [15:0] kp;
  logic [15:0] ki;
  logic [3:0]  avg_gain;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bypass <= 1'b0;
      green_phase <= 1'b0;
      zone_width <= 7'd60;
      init_freq <= 16'd5727;
      kp <= 16'd8;
      ki <= 16'd6;
      avg_gain <= 4'd12;
    end else begin
      if (write_ctrl) begin
        bypass <= hwdata[0];
        green_phase <= hwdata[1];
      end
      if (write_zone_width) begin
        zone_width <= zone_width_limited;
      end
      if (write_init_freq) begin
        init_freq <= init_freq_limited;
      end
      if (write_loop_gain) begin
        kp <= hwdata[15:0];
        ki <= hwdata[31:16];
      end
      if (write_avg_gain) begin
        avg_gain <= hwdata[3:0];
      end
    end
  end

  assign cfg_regs.restart_toggle = 1'b0;
  assign cfg_regs.bypass = bypass;
  assign cfg_regs.green_phase = green_phase;
  assign cfg_regs.zone_width = zone_width;
  assign cfg_regs.avg_gain = avg_gain;
  assign cfg_regs.init_freq = init_freq;
  assign cfg_regs.kp = kp;
  assign cfg_regs.ki = ki;

  // STATUS AND INTERRUPTS

  logic        lock;
  logic [15:0] track_freq;
  logic        stream_error;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_event;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;

  assign irq_event[0] = st_valid & st_word.lock & !lock;
  assign irq_event[1] = st_valid & !st_word.lock & lock;
  assign irq_event[2] = st_valid & st_word.error;

  // A write of 1 loses against an event in the same cycle
  assign irq_status_next = (irq_status & ~(hwdata[2:0] & {3{write_irq_status}})) | irq_event;
  assign irq_enable_next = write_irq_enable ? hwdata[2:0] : irq_enable;

  // Clearing is not a status event, so it raises no interrupt
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      lock <= 1'b0;
      track_freq <= 16'd0;
    end else if (prst_active) begin
      lock <= 1'b0;
      track_freq <= 16'd0;
    end else if (st_valid) begin
      lock <= st_word.lock;
      track_freq <= st_word.freq;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      stream_error <= 1'b0;
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq <= 1'b0;
    end else begin
      stream_error <= (stream_error & !(write_status & hwdata[1])) | irq_event[2];
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ DATA

  always_comb begin
    hrdata = 32'd0;
    if (data_read) begin
      case (data_index)
        CTRL:       hrdata[3:0] = {restart_pending, update_busy, green_phase, bypass};
        ZONE_WIDTH: hrdata[6:0] = zone_width;
        INIT_FREQ:  hrdata[15:0] = init_freq;
        LOOP_GAIN:  hrdata = {ki, kp};
        AVG_GAIN:   hrdata[3:0] = avg_gain;
        STATUS:     hrdata[1:0] = {stream_error, lock};
        TRACK_FREQ: hrdata[15:0] = track_freq;
        IRQ_STATUS: hrdata[2:0] = irq_status;
        IRQ_ENABLE: hrdata[2:0] = irq_enable;
        default:    hrdata = 32'd0;
      endcase
    end
  end

endmodule
