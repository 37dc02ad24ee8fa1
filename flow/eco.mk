# One ECO round on the routed design (flow/eco.tcl), run by `make eco`: what
# it repairs, any of design setup hold, and its margins. Parasitics are the
# final stage's extraction unless ECO_SPEF_SLOW and ECO_SPEF_FAST name others,
# such as the sign-off run's.
#
# Threshold swaps alone, which keep every wire: clock buffers for the port
# registers' clock arrival and the SRAM clock lead (clock), drivers of nets
# over the slew limit (slew_swap), setup (setup), hold (hold_swap), then the
# clock of an SRAM whose data input still misses hold (macro_hold). On
# the rebuild's final database the full round (design setup hold) added 124
# hold buffers, and with only their 361 nets
# guided the router's first pass still took about 4 minutes for each tenth of
# the die at 12 threads, about 40 minutes; it was stopped there.
#
# Release 1.3's final database had one net over the slew limit after
# extraction (net9575, a BUFx10 to 91 loads, 0.3355 ns at SS against 0.32)
# that no swap could mend, and one port input 8.9 ps under hold at FF with no
# cell left to swap (the acknowledgment queue's input registers sit on a late
# gated leaf). The round buffers the nets over the limit (slew_buffer) and
# puts hold buffers on the endpoints that the swaps left (hold), and then
# routes the whole block again from its guides.
ECO_STEPS = clock slew_buffer slew_swap setup hold_swap macro_hold hold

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

# hold margins of the swap repair in ps at each corner: the swaps keep every
# wire, so the round's hold is that of the extracted layout, within 0.2 ps of
# sign-off's at FF. On the first rebuild of release 1.1 the round ran out of
# its ten passes with one scan hop at 1.1 ps, because swapped registers
# moved their neighbours' clock. The same database met 3 ps at every corner
# after twelve passes, so the round now runs up to 20 and keeps the best.
# At 4 ps on FF it met nothing within 20 passes (353 endpoints at the start
# against 304), so FF keeps 3 ps as the other corners.
ECO_HOLD_SWAP_MARGIN = slow 3 typ 3 fast 3

# setup left to a hold swap on a path that has no cell with the full setup
# margin to spare, in ps. On the third rebuild the hold round left one scan
# hop at -0.9 ps at FF because its only cell, a port register with 26.7 ps of
# setup at its D pin, fell under the 30 ps that the round asks for before a
# swap; in RVT it met hold by 8.6 ps at 19.1 ps of setup.
ECO_HOLD_SETUP_FLOOR = 10

# the port registers' clock arrival, in ps from their mean at every corner:
# sign-off allows 5% of the period (55.6 ps), and this round's mean lay 3.7 ps
# under sign-off's on the rebuild
ECO_PORT_SKEW = 48

# the least lead of an SRAM clock pin over its registers, in ps, the plan's
# lower bar
ECO_MACRO_LEAD = 20
