create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# scan_en high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode high during test, so every clock gate is open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# functional ports at half the shift period
set core [at_mean_arrival clk]
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set key_inputs [get_ports {key_valid key_data[*]}]
set core_outputs [get_ports {key_ready hdr_*}]
set_input_delay {*}$core -max $core_half $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max $core_half $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set apb [at_mean_arrival apb_pclk]
set apb_half [expr {0.5 * [get_property [get_clocks apb_pclk] period]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_half $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_half $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
