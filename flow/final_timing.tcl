# The stock report reads the parasitics once for both corners, which leaves
# the fast corner's hold a few ps off, so each corner reads them again for
# itself. This runs after the stock report, once the file is written.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "final timing: no parasitics at $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# The SDC that the stage loads was written at the clock tree, so the port
# budgets' reference pins are those chosen there, not the mean arrival on
# this layout: hold on scan_in[6] read -10.8 ps here and +6.1 ps in a fresh
# session with the flow SDC (final database of commit 0ea6a76). Read again on
# top, the constraints add their input delays to the old ones (-12.2 ps), and
# a read after unset_input_delay crashed OpenSTA, so these figures stay on
# the stage's SDC, and the views (flow/views.tcl) time each corner afresh.

foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -digits 1
  report_checks -path_delay min -scenes $corner -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_design_area
