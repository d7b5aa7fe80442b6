name,figure,value
stash_engine,bench_cycles,219808
stash_engine,bench_stash_latency_cycles,6
stash_engine,bench_throughput_gbps,402.6
stash_engine,cell_area_um2,15132
stash_engine,core_area_um2,40559.5
stash_engine,die_area_um2,42998.2
stash_engine,excepted_endpoints,9030
stash_engine,exceptions,28
stash_engine,hold_slack_ns,0.002552
stash_engine,max_delays_ns,11.1429
stash_engine,period_ns,1.14286
stash_engine,power_mw,103.191
stash_engine,setup_slack_ns,0.003435
stash_engine,synth_cells,69996
stash_engine,timed_endpoints,62822
stash_engine,wire_length_um,881418
