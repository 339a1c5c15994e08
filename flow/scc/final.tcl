source flow/scc/setup.tcl

load_stage eco
read_slice_views
read_tree_constraints

# checks
check_placement -verbose
check_macros
check_supplies

write_final_views

# The port budgets count from the register nearest the mean clock arrival of the extracted layout, and the
# loads of a second reading are timed right only once the parasitics are read again.
read_tree_constraints
foreach corner {slow fast} { read_spef -corner $corner [file join $build_dir final.spef] }

# reports
write_report final_utilization.rpt [report_utilization]
report_stage_paths final 20
report_clock_skew > [report_file final_skew.rpt]
foreach corner {slow fast} { report_clock_latency -corner $corner >> [report_file final_skew.rpt] }
report_slice_clocks final_slice_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_limits.rpt]
write_report final_timing.rpt [join [concat [timing_lines] [list \
  [format "clk mean, slow   %8.1f ps" [mean_clock_arrival clk slow]] \
  [format "clk mean, fast   %8.1f ps" [mean_clock_arrival clk fast]] \
  [format "signal wire      %8.0f um" [signal_wire_length]] \
  [format "router violations %7d" [router_violations route_drc.rpt]]]] "\n"]
