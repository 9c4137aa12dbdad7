name,figure,value
port,bench_core_gbps,544.1
port,bench_idle_end_ns,1084.3
port,bench_idle_start_ns,425.6
port,bench_latency_max_ns,56.24
port,bench_latency_min_ns,42.02
port,bench_link_busy_pct,99.17
port,cell_area_um2,4369.1
port,core_area_um2,6760.45
port,die_area_um2,7121.57
port,excepted_endpoints,6652
port,exceptions,18
port,hold_slack_ns,0.004328
port,max_delays_ns,0.941
port,multicycles,-1
port,period_ns,0.941
port,power_mw,6.98237
port,setup_slack_ns,0.008132
port,synth_cells,23149
port,timed_endpoints,26125
port,wire_length_um,133062
tile,bench_core_gbps,544.1
tile,bench_idle_end_ns,706.9
tile,bench_idle_start_ns,330.5
tile,bench_latency_max_ns,56.04
tile,bench_latency_min_ns,41.66
tile,bench_link_busy_pct,99.01
tile,cell_area_um2,4437.07
tile,core_area_um2,88379.8
tile,die_area_um2,89811.2
tile,excepted_endpoints,1126
tile,exceptions,9
tile,hold_slack_ns,-0.197796
tile,max_delays_ns,0.941
tile,multicycles,-1
tile,period_ns,0.941
tile,power_mw,353.01
tile,setup_slack_ns,-0.159242
tile,synth_cells,29211
tile,timed_endpoints,26475
tile,wire_length_um,717949
