source flow/scc_slice/setup.tcl

load_stage route
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# checks
check_placement -verbose
check_macros
check_supplies

# final database and netlist, written before extraction
file mkdir [file join $build_dir views]
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_power.v]
write_sdc [file join $build_dir final.sdc]

# parasitics
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
extract_parasitics -ext_model_file $rc_rules {*}$extract_options
write_spef [file join $build_dir final.spef]

# reports
foreach corner {slow fast} { read_spef -corner $corner [file join $build_dir final.spef] }
write_report final_utilization.rpt [report_utilization]
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded > [report_file final_setup.rpt]
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded > [report_file final_hold.rpt]
report_clock_skew > [report_file final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_limits.rpt]
set channel [open [report_file route_drc.rpt]]
set router_violations [regexp -all {violation type} [read $channel]]
close $channel
set wire_length 0.0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { set wire_length [expr {$wire_length + [microns [$wire getLength]]}] }
}
write_report final_timing.rpt [join [list \
  [format "setup wns, slow  %8.1f ps" [worst_slack -max -corner slow]] \
  [format "setup tns, slow  %8.1f ps" [total_negative_slack -max -corner slow]] \
  [format "hold wns, fast   %8.1f ps" [worst_slack -min -corner fast]] \
  [format "hold tns, fast   %8.1f ps" [total_negative_slack -min -corner fast]] \
  [format "signal wire      %8.0f um" $wire_length] \
  [format "router violations %7d" $router_violations]] "\n"]
