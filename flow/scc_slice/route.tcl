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
tee -variable global_route_text [list global_route -verbose -allow_congestion \
  -congestion_report_file [report_file route_congestion.rpt]]
write_report route_global_route.rpt $global_route_text
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $global_route_text -> overflow
if {$overflow > $overflow_limit} { fail "global route overflow of $overflow tracks" }

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_incremental.rpt]

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file route_global_setup.rpt]
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded > [report_file route_global_hold.rpt]
write_report route_global_timing.rpt [join [list \
  [format "setup wns, slow  %8.1f ps" [worst_slack -max -corner slow]] \
  [format "setup tns, slow  %8.1f ps" [total_negative_slack -max -corner slow]] \
  [format "hold wns, fast   %8.1f ps" [worst_slack -min -corner fast]] \
  [format "hold tns, fast   %8.1f ps" [total_negative_slack -min -corner fast]]] "\n"]

# fill
# Fill and decap cells go in ahead of detailed routing, because decaps placed after it can break
# spacing to the routed M1.
filler_placement $filler_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
  -output_drc [report_file route_drc.rpt] -verbose 1

check_supplies
save_stage route
