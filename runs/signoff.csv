name,figure,value
tarawera_ecr,bench_cycles_per_sample,8
tarawera_ecr,bench_latency_cycles,6
tarawera_ecr,bench_ref_to_cancel_cycles,22
tarawera_ecr,bench_sustained_end_ns,204516
tarawera_ecr,bench_sustained_start_ns,12532
tarawera_ecr,cell_area_um2,1.7501e+06
tarawera_ecr,core_area_um2,3.51213e+06
tarawera_ecr,die_area_um2,3.59621e+06
tarawera_ecr,excepted_endpoints,1472
tarawera_ecr,exceptions,19
tarawera_ecr,hold_slack_ns,0.064533
tarawera_ecr,max_delays_ns,8
tarawera_ecr,multicycles,3
tarawera_ecr,period_ns,8
tarawera_ecr,power_mw,95.5533
tarawera_ecr,setup_slack_ns,1.46467
tarawera_ecr,synth_cells,98073
tarawera_ecr,timed_endpoints,62905
tarawera_ecr,wire_length_um,5.96913e+06
tarawera_ecr_143,bench_cycles_per_sample,8
tarawera_ecr_143,bench_latency_cycles,6
tarawera_ecr_143,bench_ref_to_cancel_cycles,22
tarawera_ecr_143,bench_sustained_end_ns,179168
tarawera_ecr_143,bench_sustained_start_ns,11182.5
tarawera_ecr_143,cell_area_um2,1.7501e+06
tarawera_ecr_143,core_area_um2,3.51213e+06
tarawera_ecr_143,die_area_um2,3.59621e+06
tarawera_ecr_143,excepted_endpoints,1472
tarawera_ecr_143,exceptions,19
tarawera_ecr_143,hold_slack_ns,0.064533
tarawera_ecr_143,max_delays_ns,7
tarawera_ecr_143,multicycles,3
tarawera_ecr_143,period_ns,7
tarawera_ecr_143,power_mw,109.049
tarawera_ecr_143,setup_slack_ns,0.494674
tarawera_ecr_143,synth_cells,98073
tarawera_ecr_143,timed_endpoints,62905
tarawera_ecr_143,wire_length_um,5.96913e+06
tarawera_ecr_eco1,bench_cycles_per_sample,8
tarawera_ecr_eco1,bench_latency_cycles,6
tarawera_ecr_eco1,bench_ref_to_cancel_cycles,22
tarawera_ecr_eco1,bench_sustained_end_ns,204516
tarawera_ecr_eco1,bench_sustained_start_ns,12532
tarawera_ecr_eco1,cell_area_um2,1.77512e+06
tarawera_ecr_eco1,core_area_um2,3.51213e+06
tarawera_ecr_eco1,die_area_um2,3.59621e+06
tarawera_ecr_eco1,excepted_endpoints,1084
tarawera_ecr_eco1,exceptions,15
tarawera_ecr_eco1,hold_slack_ns,0.099669
tarawera_ecr_eco1,max_delays_ns,8
tarawera_ecr_eco1,period_ns,8
tarawera_ecr_eco1,power_mw,123.196
tarawera_ecr_eco1,setup_slack_ns,0.058857
tarawera_ecr_eco1,synth_cells,105501
tarawera_ecr_eco1,timed_endpoints,62962
tarawera_ecr_eco1,wire_length_um,6.0356e+06
tarawera_ecr_eco2,bench_cycles_per_sample,8
tarawera_ecr_eco2,bench_latency_cycles,6
tarawera_ecr_eco2,bench_ref_to_cancel_cycles,22
tarawera_ecr_eco2,bench_sustained_end_ns,204516
tarawera_ecr_eco2,bench_sustained_start_ns,12532
tarawera_ecr_eco2,cell_area_um2,1.72647e+06
tarawera_ecr_eco2,core_area_um2,3.51213e+06
tarawera_ecr_eco2,die_area_um2,3.59621e+06
tarawera_ecr_eco2,excepted_endpoints,1088
tarawera_ecr_eco2,exceptions,15
tarawera_ecr_eco2,hold_slack_ns,0.088909
tarawera_ecr_eco2,max_delays_ns,8
tarawera_ecr_eco2,period_ns,8
tarawera_ecr_eco2,power_mw,93.4917
tarawera_ecr_eco2,setup_slack_ns,0.302278
tarawera_ecr_eco2,synth_cells,96220
tarawera_ecr_eco2,timed_endpoints,62895
tarawera_ecr_eco2,wire_length_um,5.79201e+06
