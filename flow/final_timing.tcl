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
# The SDC that the stage loads was written at the clock tree, with the port
# budgets' reference pins chosen there. Read again, the budgets count from
# the mean arrival on this layout, as in sign-off: a stale reference pin read
# scan_in[6] 17 ps later than a fresh one (final stage of commit 0ea6a76).
set ::clock_tree_built 1
read_sdc $::env(TOE_SDC_FILE)
set_propagated_clock [all_clocks]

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
