source flow/scc/setup.tcl

load_stage floorplan
read_slice_views
read_constraints $sdc_func
set_wire_estimates
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max

# repair settings of the layout tool, which the database keeps for the later stages
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} { source $::env(REPAIR_HOOK) }

# global placement
# Timing weights the nets, but the placement keeps none of the buffers that its own repair passes add.
# Those passes ran on the rough placement and left 10,800 small buffers on the spine buses, which the
# repair after the placement could only add to.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# scan stitching by location
source flow/scan/stitch.tcl

# port buffers, after stitching so that the scan ports get theirs too
buffer_ports

# electrical repair
estimate_parasitics -placement
repair_design

# test nets
# Case analysis holds scan_en and test_mode in both modes, and the placement estimate gives a constant net
# no wire, so repair sees no fault on their long nets to every scan flop, the slices and the clock gates.
# Their case analysis is lifted for one repair, with a wide margin, because no later repair comes back to
# constant nets.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
read_constraints $sdc_func

# legalization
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
