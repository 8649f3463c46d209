// Shared sizes and word formats of the flicker corrector.
package flc_pkg;

  parameter int HARMONICS = 1;  // 1 to 3

  parameter int ZONES = 32;

  // NCO words of 90 and 1,000 Hz at 75 MHz
  parameter logic [15:0] FREQ_MIN = 16'd5154;
  parameter logic [15:0] FREQ_MAX = 16'd57266;

  // CONFIGURATION WORD, FABRIC TO PIXEL DOMAIN
  typedef struct packed {
    logic        restart_toggle;
    logic        bypass;
    logic        green_phase;
    logic [6:0]  zone_width;
    logic [3:0]  avg_gain;
    logic [15:0] init_freq;
    logic [15:0] kp;
    logic [15:0] ki;
  } config_t;

  // STATUS WORD, PIXEL TO FABRIC DOMAIN
  typedef struct packed {
    logic        error;
    logic        lock;
    logic [15:0] freq;
  } status_t;

endpackage
