name,figure,value
tarawera_ecr,bench_cycles_per_sample,8
tarawera_ecr,bench_latency_cycles,6
tarawera_ecr,bench_ref_to_cancel_cycles,22
tarawera_ecr,bench_sustained_end_ns,204516
tarawera_ecr,bench_sustained_start_ns,12532
tarawera_ecr,cell_area_um2,1.76483e+06
tarawera_ecr,core_area_um2,3.51213e+06
tarawera_ecr,die_area_um2,3.59621e+06
tarawera_ecr,excepted_endpoints,956
tarawera_ecr,exceptions,15
tarawera_ecr,hold_slack_ns,0.09966
tarawera_ecr,max_delays_ns,8
tarawera_ecr,period_ns,8
tarawera_ecr,power_mw,122.817
tarawera_ecr,setup_slack_ns,0.309125
tarawera_ecr,synth_cells,105206
tarawera_ecr,timed_endpoints,62792
tarawera_ecr,wire_length_um,5.83337e+06
