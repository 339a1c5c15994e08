name,figure,value
scc,bench_latency_cycles,14
scc,bench_lookups_per_kcycle,1000
scc,cell_area_um2,7590.22
scc,core_area_um2,105863
scc,die_area_um2,309936
scc,excepted_endpoints,1252
scc,exceptions,12
scc,hold_slack_ns,0.005001
scc,max_delays_ns,0.943
scc,period_ns,0.943
scc,power_mw,569.246
scc,setup_slack_ns,0.012632
scc,synth_cells,22820
scc,timed_endpoints,41344
scc,wire_length_um,2.16476e+06
scc-drop,bench_latency_cycles,14
scc-drop,bench_lookups_per_kcycle,1000
scc-drop,cell_area_um2,8014.28
scc-drop,core_area_um2,105863
scc-drop,die_area_um2,309936
scc-drop,excepted_endpoints,1252
scc-drop,exceptions,12
scc-drop,hold_slack_ns,0.003992
scc-drop,max_delays_ns,0.943
scc-drop,period_ns,0.943
scc-drop,power_mw,573.402
scc-drop,setup_slack_ns,0.006882
scc-drop,synth_cells,23129
scc-drop,timed_endpoints,41728
scc-drop,wire_length_um,2.15677e+06
scc_slice,bench_latency_cycles,14
scc_slice,bench_lookups_per_kcycle,1000
scc_slice,cell_area_um2,4106.09
scc_slice,core_area_um2,22870.8
scc_slice,die_area_um2,23542.6
scc_slice,excepted_endpoints,0
scc_slice,exceptions,2
scc_slice,hold_slack_ns,0.006858
scc_slice,period_ns,0.943
scc_slice,power_mw,69.1187
scc_slice,setup_slack_ns,0.09792
scc_slice,synth_cells,19976
scc_slice,timed_endpoints,26438
scc_slice,wire_length_um,281871
scc_slice-drop,bench_latency_cycles,14
scc_slice-drop,bench_lookups_per_kcycle,1000
scc_slice-drop,cell_area_um2,4179.42
scc_slice-drop,core_area_um2,22870.8
scc_slice-drop,die_area_um2,23542.6
scc_slice-drop,excepted_endpoints,0
scc_slice-drop,exceptions,2
scc_slice-drop,hold_slack_ns,0.007125
scc_slice-drop,period_ns,0.943
scc_slice-drop,power_mw,69.4312
scc_slice-drop,setup_slack_ns,0.060533
scc_slice-drop,synth_cells,20730
scc_slice-drop,timed_endpoints,26885
scc_slice-drop,wire_length_um,294169
