create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# scan_en low in functional operation
set_case_analysis 0 [get_ports scan_en]
# test_mode low in functional operation, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# key interface
set core [at_mean_arrival clk]
set key_inputs [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core -max 613 $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max 613 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# header interface
set_output_delay {*}$core -max 424 [get_ports hdr_*]
set_output_delay {*}$core -min 0 [get_ports hdr_*]

# apb interface
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
