name,figure,value
kgde_eq,bench_fit_cycles_per_bin,64
kgde_eq,bench_fit_wait_max,2
kgde_eq,bench_idle_end_ns,46262.6
kgde_eq,bench_idle_start_ns,17182.6
kgde_eq,bench_latency_cycles,8
kgde_eq,bench_latency_spread_cycles,0
kgde_eq,bench_port_samples_per_cycle,1
kgde_eq,bench_workload_end_ns,1.40183e+06
kgde_eq,bench_workload_start_ns,50305.8
kgde_eq,cell_area_um2,326093
kgde_eq,core_area_um2,1.26309e+06
kgde_eq,die_area_um2,1.31377e+06
kgde_eq,die_aspect,1.5963
kgde_eq,excepted_endpoints,2168
kgde_eq,exceptions,4
kgde_eq,hold_slack_ns,0.039189
kgde_eq,max_delays_ns,2.5
kgde_eq,period_ns,7.27
kgde_eq,power_mw,52.5588
kgde_eq,setup_slack_ns,0.109837
kgde_eq,synth_cells,18194
kgde_eq,timed_endpoints,8442
kgde_eq,wire_length_um,1.28318e+06
kgde_top,bench_fit_cycles_per_bin,64
kgde_top,bench_fit_wait_max,2
kgde_top,bench_idle_end_ns,46262.6
kgde_top,bench_idle_start_ns,17182.6
kgde_top,bench_latency_cycles,8
kgde_top,bench_latency_spread_cycles,0
kgde_top,bench_port_samples_per_cycle,1
kgde_top,bench_workload_end_ns,1.40183e+06
kgde_top,bench_workload_start_ns,50305.8
kgde_top,cell_area_um2,384564
kgde_top,core_area_um2,6.88118e+06
kgde_top,die_area_um2,6.99548e+06
kgde_top,die_aspect,1.24935
kgde_top,excepted_endpoints,6360
kgde_top,exceptions,10
kgde_top,hold_slack_ns,0.053995
kgde_top,max_delays_ns,47.27
kgde_top,period_ns,7.27
kgde_top,power_mw,232.736
kgde_top,setup_slack_ns,0.059799
kgde_top,synth_cells,18366
kgde_top,timed_endpoints,16696
kgde_top,wire_length_um,1.92119e+06
