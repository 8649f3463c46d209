name,figure,value
flc,bench_pixel_rate_mps,150
flc,cell_area_um2,345189
flc,core_area_um2,2.17526e+06
flc,die_area_um2,2.29661e+06
flc,excepted_endpoints,360
flc,exceptions,33
flc,hold_slack_ns,0.056689
flc,max_delays_ns,25
flc,period_ns,13.333
flc,power_mw,74.221
flc,setup_slack_ns,-2.80331
flc,synth_cells,40487
flc,timed_endpoints,21606
flc,wire_length_um,1.82002e+06
