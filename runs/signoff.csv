name,figure,value
scc_slice,bench_latency_cycles,14
scc_slice,bench_lookups_per_kcycle,1000
scc_slice,cell_area_um2,4226.03
scc_slice,core_area_um2,22870.8
scc_slice,die_area_um2,23542.6
scc_slice,excepted_endpoints,0
scc_slice,exceptions,2
scc_slice,hold_slack_ns,0.007948
scc_slice,period_ns,0.943
scc_slice,power_mw,69.1209
scc_slice,setup_slack_ns,0.073397
scc_slice,synth_cells,19976
scc_slice,timed_endpoints,26438
scc_slice,wire_length_um,284512
