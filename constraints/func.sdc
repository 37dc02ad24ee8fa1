create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: the scan multiplexers select D and the clock gates follow
# their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/toe_slice.sdc
