create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan mode: scan_en is free, so its own paths to every scan flop and clock
# gate are timed at the shift period, as a tester switches it between shift
# and capture

source constraints/toe_slice.sdc
