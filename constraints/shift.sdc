create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/toe_slice.sdc
