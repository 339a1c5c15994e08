source flow/scc/setup.tcl

load_stage floorplan
read_slice_views
read_constraints $sdc_func
set_wire_estimates
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan stitching by location
source flow/scan/stitch.tcl

# port buffers, after stitching so that the scan ports get theirs too
buffer_ports

# electrical repair and legalization
# scan_en is held by case analysis in both modes, so repair leaves its port net alone unless asked,
# and it drives every scan flop.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# checks
check_constrained
check_macros
check_supplies

# reports
estimate_parasitics -placement
write_report place_utilization.rpt [report_utilization]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file place_setup.rpt]
report_checks -corner fast -path_delay min -group_path_count 10 > [report_file place_hold.rpt]
write_report place_timing.rpt [join [list \
  [format "setup wns, slow  %8.1f ps" [worst_slack -max -corner slow]] \
  [format "setup tns, slow  %8.1f ps" [total_negative_slack -max -corner slow]] \
  [format "hold wns, fast   %8.1f ps" [worst_slack -min -corner fast]]] "\n"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_limits.rpt]

save_stage place

# congestion
tee -file [report_file place_global_route.rpt] [list global_route -verbose -allow_congestion \
  -congestion_report_file [report_file place_congestion.rpt]]
