source flow/scc/setup.tcl

load_stage place
read_slice_views
read_constraints $sdc_func
set_wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# clock tree
# The slices' clk pins stay on the register tree. The tree builder reads the slice's
# max_clock_tree_path and balances each clk pin that much ahead of the top's registers, so that the
# slice's registers and the top's see the same edge.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# clock trunks on M6 and M7
# Left to the global router, 183 um of the trunk went down to M4 and M5 in the crowded spine, and the
# routed tree read 72.4 ps of register skew where the tree builder had 27.4 ps. Every clock net that
# reaches no register or slice keeps to the two upper layers, on which the builder priced it; on the
# same placement that gave 61.6 ps of skew and 10.7 ps more setup slack.
route_clock_trunks $clock_trunk_layers

# The port budgets count from the register nearest the mean clock arrival, so the wires are estimated
# before the constraints are read, and that register is chosen on loaded wires.
estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement
hold_inputs_early
report_cts -out_file [report_file cts_tree.rpt]
report_slice_clocks cts_slice_clocks_prerepair.rpt

source flow/scan/reorder.tcl

# timing repair
repair_after_tree

# checks
check_macros
check_supplies

# reports
estimate_parasitics -placement
write_report cts_utilization.rpt [report_utilization]
report_slice_clocks cts_slice_clocks.rpt
report_clock_skew > [report_file cts_skew.rpt]
foreach corner {slow fast} { report_clock_latency -corner $corner >> [report_file cts_skew.rpt] }
report_stage_paths cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file cts_limits.rpt]
write_report cts_timing.rpt [join [concat [timing_lines] [list \
  [format "clk mean, slow   %8.1f ps" [mean_clock_arrival clk slow]] \
  [format "clk mean, fast   %8.1f ps" [mean_clock_arrival clk fast]]]] "\n"]

save_stage cts
