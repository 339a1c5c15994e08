name,figure,value
scc,bench_latency_cycles,14
scc,bench_lookups_per_kcycle,1000
scc,cell_area_um2,7917.61
scc,core_area_um2,105863
scc,die_area_um2,309936
scc,excepted_endpoints,1252
scc,exceptions,12
scc,hold_slack_ns,-0.002744
scc,max_delays_ns,0.943
scc,period_ns,0.943
scc,power_mw,570.015
scc,setup_slack_ns,-0.051554
scc,synth_cells,22820
scc,timed_endpoints,41344
scc,wire_length_um,2.24649e+06
scc_slice,bench_latency_cycles,14
scc_slice,bench_lookups_per_kcycle,1000
scc_slice,cell_area_um2,4106.09
scc_slice,core_area_um2,22870.8
scc_slice,die_area_um2,23542.6
scc_slice,excepted_endpoints,0
scc_slice,exceptions,2
scc_slice,hold_slack_ns,0.006859
scc_slice,period_ns,0.943
scc_slice,power_mw,69.1187
scc_slice,setup_slack_ns,0.097922
scc_slice,synth_cells,19976
scc_slice,timed_endpoints,26438
scc_slice,wire_length_um,281871
