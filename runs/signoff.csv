name,figure,value
port,bench_egress_rate_pct,99.8
port,bench_window_end_ns,5590.5
port,bench_window_start_ns,1590.5
port,cell_area_um2,4487.05
port,core_area_um2,6992.13
port,die_area_um2,7381.12
port,excepted_endpoints,740
port,exceptions,17
port,hold_slack_ns,-0.000899
port,max_delays_ns,11
port,multicycles,-1
port,period_ns,1
port,power_mw,10.0573
port,setup_slack_ns,-0.000708
port,synth_cells,19724
port,timed_endpoints,29730
port,wire_length_um,122705
