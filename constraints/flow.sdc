create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en stays free here, so the flow times shift paths at the functional
# period and repairs their hold together with the functional ones

source constraints/toe_slice.sdc
