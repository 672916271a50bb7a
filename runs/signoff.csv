name,figure,value
poyang_rf,bench_dispatch_rate_pct,92
poyang_rf,bench_latency_cycles,5
poyang_rf,bench_load_return_rate_pct,93
poyang_rf,cell_area_um2,8776.74
poyang_rf,core_area_um2,95940.1
poyang_rf,die_area_um2,97397.2
poyang_rf,excepted_endpoints,184
poyang_rf,exceptions,13
poyang_rf,hold_slack_ns,0.008043
poyang_rf,max_delays_ns,1
poyang_rf,period_ns,1
poyang_rf,power_mw,132.085
poyang_rf,setup_slack_ns,0.017395
poyang_rf,synth_cells,37796
poyang_rf,timed_endpoints,47916
poyang_rf,wire_length_um,1.218e+06
