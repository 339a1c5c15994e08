set clock_period 943
create_clock -name clk -period $clock_period [get_ports clk]

source flow/scc_slice/interface.sdc
