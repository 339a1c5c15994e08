source flow/scc_slice/setup.tcl

load_stage eco
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# checks
check_placement -verbose
check_macros
check_supplies

file mkdir [file join $build_dir views]
write_final_views

# reports
write_report final_utilization.rpt [report_utilization]
report_stage_paths final 20
report_clock_skew > [report_file final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_limits.rpt]
write_report final_timing.rpt [join [concat [timing_lines] [list \
  [format "signal wire      %8.0f um" [signal_wire_length]] \
  [format "router violations %7d" [router_violations eco_drc.rpt]]]] "\n"]
