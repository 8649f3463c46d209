{
  "top": "flc",
  "files": [
    "rtl/flc_pkg.sv",
    "rtl/flc_sync.sv",
    "rtl/flc_reset_sync.sv",
    "rtl/flc_clock_gate.sv",
    "rtl/flc_sram_1024x8.sv",
    "rtl/flc_sram_256x32.sv",
    "rtl/flc_ahb_regs.sv",
    "rtl/flc_cdc_config.sv",
    "rtl/flc_cdc_status.sv",
    "rtl/flc_pixel_in.sv",
    "rtl/flc_zone_stats.sv",
    "rtl/flc_line_delay.sv",
    "rtl/flc_nco.sv",
    "rtl/flc_demod.sv",
    "rtl/flc_smoother.sv",
    "rtl/flc_gain.sv",
    "rtl/flc_freq_tracker.sv",
    "rtl/flc_correct.sv",
    "rtl/flc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flc_tb",
    "files": [
      "tb/flc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=flicker_1024,zones_1920,black_zones",
      "+test=cases +cases=track,error_sof_restart,error_sof_width,error_sof_plain,error_sof_kept,error_avg,error_track",
      "+test=cases +cases=restart,dark,phase_step,green_switch,abort_walk,held_set,early_sof",
      "+test=regs",
      "+test=bypass",
      "+test=resets",
      "+test=minreset",
      "+test=handshake",
      "+test=errors",
      "+test=restarts",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/flc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
