name,figure,value
port,bench_core_gbps,544.1
port,bench_idle_end_ns,1084.3
port,bench_idle_start_ns,425.6
port,bench_latency_max_ns,56.24
port,bench_latency_min_ns,42.02
port,bench_link_busy_pct,99.17
port,cell_area_um2,4415.29
port,core_area_um2,6760.45
port,die_area_um2,7121.57
port,excepted_endpoints,6672
port,exceptions,20
port,hold_slack_ns,0.001491
port,max_delays_ns,0.941
port,multicycles,-1
port,period_ns,0.941
port,power_mw,6.99613
port,setup_slack_ns,0.010133
port,synth_cells,23465
port,timed_endpoints,26079
port,wire_length_um,133037
tile,bench_core_gbps,544.1
tile,bench_idle_end_ns,1084.3
tile,bench_idle_start_ns,425.6
tile,bench_latency_max_ns,56.24
tile,bench_latency_min_ns,42.02
tile,bench_link_busy_pct,99.17
tile,cell_area_um2,4529.54
tile,core_area_um2,88379.8
tile,die_area_um2,89811.2
tile,excepted_endpoints,1126
tile,exceptions,10
tile,hold_slack_ns,-0.003456
tile,max_delays_ns,0.941
tile,multicycles,-1
tile,period_ns,0.941
tile,power_mw,341.109
tile,setup_slack_ns,-0.17261
tile,synth_cells,29565
tile,timed_endpoints,25947
tile,wire_length_um,749151
