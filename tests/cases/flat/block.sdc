create_clock -name clk -period 943 [get_ports clk]

set_multicycle_path 2 -setup -to [get_pins r/D]
