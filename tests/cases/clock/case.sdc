create_clock -name clk -period 943 [get_ports clk]

# holds the gate of r_blocked shut
set_case_analysis 0 [get_ports enable]

set_input_delay -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports {q_good q_blocked}]
set_load 1 [all_outputs]
