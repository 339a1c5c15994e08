name,figure,value
scc,bench_latency_cycles,14
scc,bench_lookups_per_kcycle,1000
scc,cell_area_um2,6346.54
scc,core_area_um2,105863
scc,die_area_um2,309936
scc,excepted_endpoints,1252
scc,exceptions,12
scc,hold_slack_ns,0.001913
scc,max_delays_ns,0.943
scc,period_ns,0.943
scc,power_mw,568.958
scc,setup_slack_ns,0.013874
scc,synth_cells,22796
scc,timed_endpoints,41352
scc,wire_length_um,2.09093e+06
scc-drop,bench_latency_cycles,14
scc-drop,bench_lookups_per_kcycle,1000
scc-drop,cell_area_um2,6302.18
scc-drop,core_area_um2,105863
scc-drop,die_area_um2,309936
scc-drop,excepted_endpoints,1252
scc-drop,exceptions,12
scc-drop,hold_slack_ns,0.004462
scc-drop,max_delays_ns,0.943
scc-drop,period_ns,0.943
scc-drop,power_mw,571.533
scc-drop,setup_slack_ns,0.00402
scc-drop,synth_cells,23126
scc-drop,timed_endpoints,41736
scc-drop,wire_length_um,2.10248e+06
scc_slice,bench_latency_cycles,14
scc_slice,bench_lookups_per_kcycle,1000
scc_slice,cell_area_um2,3717.13
scc_slice,core_area_um2,22870.8
scc_slice,die_area_um2,23542.6
scc_slice,excepted_endpoints,0
scc_slice,exceptions,2
scc_slice,hold_slack_ns,0.004977
scc_slice,period_ns,0.943
scc_slice,power_mw,69.0207
scc_slice,setup_slack_ns,0.10182
scc_slice,synth_cells,19976
scc_slice,timed_endpoints,26438
scc_slice,wire_length_um,264258
scc_slice-drop,bench_latency_cycles,14
scc_slice-drop,bench_lookups_per_kcycle,1000
scc_slice-drop,cell_area_um2,3884.65
scc_slice-drop,core_area_um2,22870.8
scc_slice-drop,die_area_um2,23542.6
scc_slice-drop,excepted_endpoints,0
scc_slice-drop,exceptions,2
scc_slice-drop,hold_slack_ns,0.009199
scc_slice-drop,period_ns,0.943
scc_slice-drop,power_mw,69.3052
scc_slice-drop,setup_slack_ns,0.083633
scc_slice-drop,synth_cells,20730
scc_slice-drop,timed_endpoints,26885
scc_slice-drop,wire_length_um,276663
