name,figure,value
lmq,bench_commits_per_kcycle,1000
lmq,bench_cycles,5721
lmq,bench_fill_beats_per_kcycle,1000
lmq,bench_forward_latency_cycles,4
lmq,bench_lookups_per_kcycle,1000
lmq,cell_area_um2,9138.57
lmq,core_area_um2,24949.3
lmq,die_area_um2,26372.3
lmq,excepted_endpoints,3210
lmq,exceptions,12
lmq,hold_slack_ns,0.004138
lmq,max_delays_ns,1.25
lmq,period_ns,1.25
lmq,power_mw,94.8223
lmq,setup_slack_ns,0.015388
lmq,synth_cells,55982
lmq,timed_endpoints,42298
lmq,wire_length_um,598057
