source flow/scc/setup.tcl

load_stage cts
read_slice_views
read_tree_constraints
set_wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# global route
global_route_within $overflow_limit

# repair on global routes
repair_on_global_routes
estimate_parasitics -global_routing
write_report route_global_utilization.rpt [report_utilization]
report_stage_paths route_global
write_report route_global_timing.rpt [join [timing_lines] "\n"]

# fill and detailed route
fill_and_route
check_supplies
save_stage route
