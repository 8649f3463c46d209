name,figure,value
flc,bench_pixel_rate_mps,150
flc,cell_area_um2,325873
flc,core_area_um2,2.17526e+06
flc,die_area_um2,2.29661e+06
flc,excepted_endpoints,372
flc,exceptions,36
flc,hold_slack_ns,-0.58711
flc,max_delays_ns,25
flc,period_ns,13.333
flc,power_mw,73.5724
flc,setup_slack_ns,-6.13712
flc,synth_cells,40271
flc,timed_endpoints,23706
flc,wire_length_um,1.72761e+06
