name,figure,value
lire_port,bench_replay_accesses_per_cycle,3.601
lire_port,bench_unimpaired_latency_cycles,10
lire_port,bench_unimpaired_latency_spread_cycles,0
lire_port,cell_area_um2,8757.48
lire_port,core_area_um2,13607.8
lire_port,die_area_um2,14004.9
lire_port,excepted_endpoints,664
lire_port,exceptions,14
lire_port,hold_slack_ns,0.005641
lire_port,max_delays_ns,1.8819
lire_port,period_ns,0.941
lire_port,power_mw,23.783
lire_port,setup_slack_ns,0.030242
lire_port,synth_cells,39755
lire_port,timed_endpoints,56637
lire_port,wire_length_um,355924
lire_top,bench_replay_accesses_per_cycle,3.601
lire_top,bench_unimpaired_latency_cycles,10
lire_top,bench_unimpaired_latency_spread_cycles,0
lire_top,cell_area_um2,9363.48
lire_top,core_area_um2,165541
lire_top,die_area_um2,167076
lire_top,excepted_endpoints,64
lire_top,exceptions,14
lire_top,hold_slack_ns,0.002942
lire_top,max_delays_ns,0.941
lire_top,period_ns,0.941
lire_top,power_mw,261.794
lire_top,setup_slack_ns,0.02852
lire_top,synth_cells,39232
lire_top,timed_endpoints,50046
lire_top,wire_length_um,1.76829e+06
