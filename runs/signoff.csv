name,figure,value
flc,bench_pixel_rate_mps,150
flc,cell_area_um2,281805
flc,core_area_um2,2.17526e+06
flc,die_area_um2,2.29661e+06
flc,excepted_endpoints,360
flc,exceptions,33
flc,hold_slack_ns,0.049523
flc,max_delays_ns,25
flc,period_ns,13.333
flc,power_mw,72.4213
flc,setup_slack_ns,0.133031
flc,synth_cells,36708
flc,timed_endpoints,14497
flc,wire_length_um,1.50578e+06
