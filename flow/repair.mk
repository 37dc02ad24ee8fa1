# margins of the timing and design repairs from placement to global route,
# slack in ps and slew and capacitance in percent of the limit

# At global route the slow corner's estimate takes layer values fitted to
# extraction (runs/rc-calibration.rst). On four routed builds its worst setup
# lay 7.5 ps under to 18.5 ps over the extracted one, the error sitting on
# nets of 40 to 90 loads, so the repairs aim 15 ps beyond zero.
SETUP_MARGIN = 15

# The settings' 15 put a buffer on most scan hops and ran the repair into its
# buffer limit (RSZ-0060). Port paths to late leaves need more than this, and
# the ECO round repairs them on the extracted layout.
HOLD_MARGIN = 5

# At global route 5 ps left the second rebuild of release 1.1 with 191
# endpoints under 3 ps after extraction (worst -8.4 ps at FF), and the swap
# round, kept off the clock network, found no cell for 29 scan hops (worst
# -1.0 ps at FF). 8 ps gave those hops buffers but put 505 to 621 hold
# buffers in, against the plan's 304 at most. 6 ps sits between, and the
# swap round now may take a cell down to its setup floor for the hops left.
GRT_HOLD_MARGIN = 6

# Long nets came out up to 8% over the 0.32 ns slew limit after extraction.
SLEW_MARGIN = 20
CAP_MARGIN = 10

REPAIR_SETTINGS = SETUP_SLACK_MARGIN=$(SETUP_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_MARGIN) \
  SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN)
