name,figure,value
thermal_tm,bench_line_rate_gbps,225.5
thermal_tm,bench_steady_end_ns,9132.4
thermal_tm,bench_steady_start_ns,4632.4
thermal_tm,cell_area_um2,7095.52
thermal_tm,core_area_um2,89086.7
thermal_tm,die_area_um2,90139.4
thermal_tm,excepted_endpoints,844
thermal_tm,exceptions,18
thermal_tm,hold_slack_ns,-0.005194
thermal_tm,max_delays_ns,11.8
thermal_tm,multicycles,-1
thermal_tm,period_ns,1
thermal_tm,power_mw,96.2941
thermal_tm,setup_slack_ns,-0.004926
thermal_tm,synth_cells,39959
thermal_tm,timed_endpoints,43060
thermal_tm,wire_length_um,608742
tm_port,bench_line_rate_gbps,225.5
tm_port,bench_steady_end_ns,9132.4
tm_port,bench_steady_start_ns,4632.4
tm_port,cell_area_um2,2876.33
tm_port,core_area_um2,5015.23
tm_port,die_area_um2,5171.93
tm_port,excepted_endpoints,902
tm_port,exceptions,13
tm_port,hold_slack_ns,0.004809
tm_port,max_delays_ns,11.8
tm_port,multicycles,-1
tm_port,period_ns,1
tm_port,power_mw,5.25418
tm_port,setup_slack_ns,0.004449
tm_port,synth_cells,13170
tm_port,timed_endpoints,22069
tm_port,wire_length_um,84598.5
