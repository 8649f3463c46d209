name,figure,value
flc,bench_pixel_rate_mps,150
flc,cell_area_um2,286078
flc,core_area_um2,2.17526e+06
flc,die_area_um2,2.29661e+06
flc,excepted_endpoints,360
flc,exceptions,33
flc,hold_slack_ns,0.086299
flc,max_delays_ns,25
flc,period_ns,13.333
flc,power_mw,73.9357
flc,setup_slack_ns,0.25838
flc,synth_cells,36847
flc,timed_endpoints,14655
flc,wire_length_um,1.47075e+06
flc_revb,bench_pixel_rate_mps,150
flc_revb,cell_area_um2,284952
flc_revb,core_area_um2,2.17526e+06
flc_revb,die_area_um2,2.29661e+06
flc_revb,excepted_endpoints,360
flc_revb,exceptions,33
flc_revb,hold_slack_ns,0.058421
flc_revb,max_delays_ns,25
flc_revb,period_ns,13.333
flc_revb,power_mw,73.3173
flc_revb,setup_slack_ns,-0.216543
flc_revb,synth_cells,38046
flc_revb,timed_endpoints,14519
flc_revb,wire_length_um,1.40905e+06
