name,figure,value
hcu_lane,bench_lane_latency_cycles,34
hcu_lane,bench_output_mhits,240
hcu_lane,cell_area_um2,543739
hcu_lane,core_area_um2,1.65986e+06
hcu_lane,die_area_um2,1.69141e+06
hcu_lane,excepted_endpoints,678
hcu_lane,exceptions,23
hcu_lane,hold_slack_ns,0.055871
hcu_lane,max_delays_ns,8
hcu_lane,period_ns,8.333
hcu_lane,power_mw,18.0414
hcu_lane,setup_slack_ns,0.33247
hcu_lane,synth_cells,19328
hcu_lane,timed_endpoints,24394
hcu_lane,wire_length_um,1.61451e+06
hcu_top,bench_lane_latency_cycles,34
hcu_top,bench_output_mhits,240
hcu_top,cell_area_um2,413262
hcu_top,core_area_um2,8.27366e+06
hcu_top,die_area_um2,8.36127e+06
hcu_top,excepted_endpoints,1670
hcu_top,exceptions,11
hcu_top,hold_slack_ns,0.062121
hcu_top,max_delays_ns,5
hcu_top,period_ns,8.333
hcu_top,power_mw,99.1005
hcu_top,setup_slack_ns,0.346248
hcu_top,synth_cells,12010
hcu_top,timed_endpoints,20255
hcu_top,wire_length_um,1.91976e+06
