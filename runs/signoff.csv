name,figure,value
stash_engine,bench_cycles,55450
stash_engine,bench_stash_latency_cycles,6
stash_engine,bench_throughput_gbps,401.4
stash_engine,cell_area_um2,14311.9
stash_engine,core_area_um2,40559.5
stash_engine,die_area_um2,42998.2
stash_engine,excepted_endpoints,8928
stash_engine,exceptions,28
stash_engine,hold_slack_ns,0.002531
stash_engine,max_delays_ns,11.1429
stash_engine,period_ns,1.14286
stash_engine,power_mw,101.946
stash_engine,setup_slack_ns,0.002389
stash_engine,synth_cells,66981
stash_engine,timed_endpoints,60566
stash_engine,wire_length_um,844587
