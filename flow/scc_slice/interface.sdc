set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the sram macros have only a typical view, so their own delays get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The command and scan inputs come from top registers balanced to these, so their data leave no
# sooner than a clock-to-output and a wire after the clock edge. 30 ps of that is counted here, and the
# top's hold repair pads any pin that its layout brings in sooner.
set input_hold_budget 30

# command from the broadcast register, 55% of the period outside
set command_inputs [get_ports {rst_n cmd_valid cmd_write cmd_target[*] cmd_addr[*] cmd_data[*]}]
set_input_delay {*}$outside -max [expr {0.55 * $clock_period}] $command_inputs
set_input_delay {*}$outside -min $input_hold_budget $command_inputs

# candidate and event to the column merge, 55% of the period outside
set candidate_outputs [get_ports {cand_* evt_*}]
set_output_delay {*}$outside -max [expr {0.55 * $clock_period}] $candidate_outputs
set_output_delay {*}$outside -min 0 $candidate_outputs

# scan, half the period outside
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $clock_period}] $scan_inputs
set_input_delay {*}$outside -min $input_hold_budget $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
