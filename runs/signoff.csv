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
kgde_eq,cell_area_um2,353400
kgde_eq,core_area_um2,1.26309e+06
kgde_eq,die_area_um2,1.31377e+06
kgde_eq,die_aspect,1.5963
kgde_eq,excepted_endpoints,2108
kgde_eq,exceptions,4
kgde_eq,hold_slack_ns,0.053302
kgde_eq,max_delays_ns,2.5
kgde_eq,period_ns,7.27
kgde_eq,power_mw,59.9646
kgde_eq,setup_slack_ns,-0.011722
kgde_eq,synth_cells,18057
kgde_eq,timed_endpoints,8376
kgde_eq,wire_length_um,1.34251e+06
