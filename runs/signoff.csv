name,figure,value
port,bench_core_gbps,544.1
port,bench_idle_end_ns,706.9
port,bench_idle_start_ns,330.5
port,bench_latency_max_ns,56.04
port,bench_latency_min_ns,41.66
port,bench_link_busy_pct,99.01
port,cell_area_um2,4433.14
port,core_area_um2,6824.14
port,die_area_um2,7185.96
port,excepted_endpoints,6650
port,exceptions,18
port,hold_slack_ns,-0.123482
port,max_delays_ns,0.941
port,multicycles,-1
port,period_ns,0.941
port,power_mw,7.77439
port,setup_slack_ns,-0.005146
port,synth_cells,22935
port,timed_endpoints,25909
port,wire_length_um,127105
