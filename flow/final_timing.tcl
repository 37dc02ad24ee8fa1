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
