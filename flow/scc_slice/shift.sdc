set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift: the clock gates are held open by their test enable
set_case_analysis 1 [get_ports test_mode]

source flow/scc_slice/interface.sdc
