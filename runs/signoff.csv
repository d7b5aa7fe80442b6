name,figure,value
stash_engine,bench_cycles,9068
stash_engine,bench_stash_latency_cycles,6
stash_engine,bench_throughput_gbps,407.8
stash_engine,cell_area_um2,13394
stash_engine,core_area_um2,39222.7
stash_engine,die_area_um2,42998.2
stash_engine,excepted_endpoints,8928
stash_engine,exceptions,28
stash_engine,hold_slack_ns,0.001686
stash_engine,max_delays_ns,11.1429
stash_engine,period_ns,1.14286
stash_engine,power_mw,97.5652
stash_engine,setup_slack_ns,0.003483
stash_engine,synth_cells,61660
stash_engine,timed_endpoints,59986
stash_engine,wire_length_um,781527
