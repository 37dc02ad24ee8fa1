# One ECO round on the routed design (flow/eco.tcl), run by `make eco`: what
# it repairs, any of design setup hold, and its margins in ps. Parasitics are
# the final stage's extraction unless ECO_SPEF_SLOW and ECO_SPEF_FAST name
# others, such as the sign-off run's.
#
# Off for now. Its one trial (after commit 0ea6a76) repaired setup from
# -11.1 to +19.2 ps and hold from -1.0 to +5.0 ps with 69 Vt swaps and 87
# hold buffers, but the router's first pass then went over the whole block
# again (30% in 9.5 minutes, 27 GB, as slow as the first route's), so the
# round would have cost about as much as the route itself and was stopped.
ECO_STEPS =
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 5
