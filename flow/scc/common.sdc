set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the rule and template macros have only a typical view, so they take twice the derate; at the top
# they exist only when the slices are read flat, and an empty list would derate every cell
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# asynchronous resets
# rst_n reaches only the first stages of its synchronizers in both domains. Its zero input delay only
# gives check_setup a start point; one core period bounds the wire, and a hold check has no meaning.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
# no hold check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is handled like rst_n, against its own clock
set_input_delay {*}$apb 0 [get_ports apb_presetn]
set_max_delay -ignore_clock_latency 943 -from [get_ports apb_presetn]
# no hold check on the asynchronous apb_presetn
set_false_path -hold -from [get_ports apb_presetn]

# clock domain crossings
# clk and apb_pclk are asynchronous. A crossing enters a two-stage synchronizer or carries data held
# stable while its request is open, so the path is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks apb_pclk]
# no hold check between the asynchronous clocks, core to apb
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# the same bound from the apb side into the core
set_max_delay -ignore_clock_latency 943 -from [get_clocks apb_pclk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, apb to core
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# scan ports
# Chains 78 and 79 hold the apb_pclk flops and every other chain is in the clk domain. Each scan port
# gets half the period of its chain's clock in both modes.
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set apb_half [expr {0.5 * [get_property [get_clocks apb_pclk] period]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 78} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat scan_en test_mode $core_scan_in]]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[78] scan_in[79]}]
set apb_scan_out [get_ports {scan_out[78] scan_out[79]}]
set_input_delay {*}$core -max $core_half $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $apb_half $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max $apb_half $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out
