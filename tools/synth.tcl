lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set out_dir [file dirname $netlist]
set report_dir [file join $out_dir reports]
file mkdir $report_dir

source flow/lib/platform.tcl

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# slow corner; the macros come last, since the first library sets the units
foreach lib [cell_libs SS] { read_liberty $lib }
foreach lib [macro_libs] { read_liberty $lib }
set_dont_use $synth_dont_use

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }

# registers stay as written, so that the rtl check and scan see every one, never its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low -per_port

# hardened partitions stand as black boxes at the level above them
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
}
read_rtl -top $top {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages [file join $out_dir stages]

report_results > [file join $report_dir synth_results.rpt]
report_cell_usage > [file join $report_dir synth_cells.rpt]
report_checks -path_count 20 > [file join $report_dir synth_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir synth_limits.rpt]

write_netlist $netlist
