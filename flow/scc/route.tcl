source flow/scc/setup.tcl

load_stage cts
read_slice_views
read_tree_constraints
set_wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
# Global routes priced by the layer values alone put the mean clock arrival at 824 ps, against 690 ps
# extracted, and repair then chased skew that the layout does not have. By the extraction rules they
# read 680 ps.
set_extraction_estimates
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# global route
# The port budgets count from the register nearest the mean clock arrival, so the constraints are read
# again once the wires are estimated.
global_route_within $overflow_limit
estimate_parasitics -global_routing
read_tree_constraints
hold_inputs_early

# repair on global routes
repair_on_global_routes

# test nets on global routes
# Repair leaves the constant scan_en and test_mode nets alone, and the placement's repair of them read
# shorter wires than the global routes have, so their case analysis is lifted for one more repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
read_tree_constraints
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_test.rpt]
estimate_parasitics -global_routing
write_report route_global_utilization.rpt [report_utilization]
report_stage_paths route_global
write_report route_global_timing.rpt [join [timing_lines] "\n"]

# fill and detailed route
fill_and_route
check_supplies
save_stage route
