# One ECO round on the routed design (flow/eco.tcl), run by `make eco`: what
# it repairs, any of design setup hold, and its margins in ps. Parasitics are
# the final stage's extraction unless ECO_SPEF_SLOW and ECO_SPEF_FAST name
# others, such as the sign-off run's.
ECO_STEPS = setup hold
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 5
