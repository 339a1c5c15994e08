source flow/scc_slice/setup.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# global route
# A few single tracks of overflow are accepted where a macro pin lies in a gcell that the macro
# mostly covers, because the gcell then counts no track into the pin. The detailed router reaches
# such pins directly. Anything beyond the limit is real congestion and stops the stage.
global_route_within $overflow_limit

# repair on global routes
repair_on_global_routes
estimate_parasitics -global_routing
report_stage_paths route_global
write_report route_global_timing.rpt [join [timing_lines] "\n"]

# fill and detailed route
fill_and_route

check_supplies
save_stage route
