# One ECO round on the routed design (flow/eco.tcl), run by `make eco`: what
# it repairs, any of design setup hold, and its margins. Parasitics are the
# final stage's extraction unless ECO_SPEF_SLOW and ECO_SPEF_FAST name others,
# such as the sign-off run's.
#
# Setup only, by threshold swaps, which keep every wire. On the rebuild's
# final database the full round (design setup hold) added 124 hold buffers,
# and with only their 361 nets guided the router's first pass still took
# about 4 minutes for each tenth of the die at 12 threads, about 40 minutes,
# which did not fit before sign-off; it was stopped there.
ECO_STEPS = setup

# setup and hold margins in ps
# The cells that the round adds are timed without wires until they are routed,
# and extraction cost the routed design 11 ps of setup against the global route
# estimate, so setup is repaired to 20 ps. With the parasitics read before the
# constraints, the round's hold on the scan inputs that sign-off misses lies
# within 0.2 ps of sign-off's at SS and FF, which 5 ps covers.
ECO_SETUP_MARGIN = 20
ECO_HOLD_MARGIN = 5

# slew and load margins in percent of the limit
ECO_SLEW_MARGIN = 10
ECO_CAP_MARGIN = 10
