create_clock -name clk -period 40 [get_ports clk]

set_input_delay -clock clk 10 [get_ports din]
set_output_delay -clock clk 10 [get_ports {q spare}]
set_load 1 [all_outputs]
