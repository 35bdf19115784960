name,figure,value
thermal_tm,bench_line_rate_gbps,225.5
thermal_tm,bench_steady_end_ns,9132.4
thermal_tm,bench_steady_start_ns,4632.4
thermal_tm,cell_area_um2,6911.55
thermal_tm,core_area_um2,89086.7
thermal_tm,die_area_um2,90139.4
thermal_tm,excepted_endpoints,844
thermal_tm,exceptions,18
thermal_tm,hold_slack_ns,-0.005515
thermal_tm,max_delays_ns,11.8
thermal_tm,multicycles,-1
thermal_tm,period_ns,1
thermal_tm,power_mw,96.749
thermal_tm,setup_slack_ns,-0.006039
thermal_tm,synth_cells,39123
thermal_tm,timed_endpoints,43060
thermal_tm,wire_length_um,600656
tm_port,bench_line_rate_gbps,225.5
tm_port,bench_steady_end_ns,9132.4
tm_port,bench_steady_start_ns,4632.4
tm_port,cell_area_um2,2979.66
tm_port,core_area_um2,5015.23
tm_port,die_area_um2,5171.93
tm_port,excepted_endpoints,902
tm_port,exceptions,13
tm_port,hold_slack_ns,0.004779
tm_port,max_delays_ns,11.8
tm_port,multicycles,-1
tm_port,period_ns,1
tm_port,power_mw,5.40766
tm_port,setup_slack_ns,0.004024
tm_port,synth_cells,12480
tm_port,timed_endpoints,22069
tm_port,wire_length_um,86946.7
