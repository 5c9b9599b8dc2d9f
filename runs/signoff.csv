name,figure,value
port,bench_egress_rate_pct,99.78
port,bench_window_end_ns,5591.5
port,bench_window_start_ns,1591.5
port,cell_area_um2,4488.56
port,core_area_um2,7056.14
port,die_area_um2,7446.88
port,excepted_endpoints,740
port,exceptions,17
port,hold_slack_ns,0.004155
port,max_delays_ns,11
port,multicycles,-1
port,period_ns,1
port,power_mw,10.7452
port,setup_slack_ns,0.003164
port,synth_cells,19925
port,timed_endpoints,30010
port,wire_length_um,122085
xbar,bench_egress_rate_pct,99.78
xbar,bench_window_end_ns,5591.5
xbar,bench_window_start_ns,1591.5
xbar,cell_area_um2,2019.69
xbar,core_area_um2,103664
xbar,die_area_um2,103664
xbar,excepted_endpoints,1782
xbar,exceptions,21
xbar,hold_slack_ns,-0.007972
xbar,max_delays_ns,11
xbar,multicycles,-1
xbar,period_ns,1
xbar,power_mw,235.464
xbar,setup_slack_ns,-0.008759
xbar,synth_cells,1739
xbar,timed_endpoints,24210
xbar,wire_length_um,1.14335e+06
