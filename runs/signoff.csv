name,figure,value
flc,bench_pixel_rate_mps,150
flc,cell_area_um2,284427
flc,core_area_um2,2.17526e+06
flc,die_area_um2,2.29661e+06
flc,excepted_endpoints,360
flc,exceptions,33
flc,hold_slack_ns,0.051852
flc,max_delays_ns,25
flc,period_ns,13.333
flc,power_mw,74.8962
flc,setup_slack_ns,-0.205823
flc,synth_cells,36708
flc,timed_endpoints,14497
flc,wire_length_um,1.49275e+06
