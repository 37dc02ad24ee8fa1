# One corner a session. With both corners loaded, the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top. Each corner
# has two sessions: TOE_VIEW_PART=report times the block as sign-off does,
# with the SDC's input drivers, and TOE_VIEW_PART=model writes the timing
# model and the abstract without them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOE_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set views $::env(TOE_VIEWS)
read_spef $::env(TOE_VIEW_SPEF)
set ::clock_tree_built 1
set part $::env(TOE_VIEW_PART)
if {$part eq "report"} {
  read_sdc $::env(TOE_VIEW_SDC)
  set_propagated_clock [all_clocks]
  set report $views/toe_slice_$corner.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  puts "corner $corner: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps"
  exit
}
if {$part ne "model"} {
  error "views: TOE_VIEW_PART is report or model, not '$part'"
}

# The neighbour's driver comes with the top's own netlist. OpenSTA keeps a
# driving cell ahead of set_drive, and write_timing_model would count the
# clock port's driver into every arc, so the constraints are read here with
# set_driving_cell as a no-op.
rename set_driving_cell toe_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOE_VIEW_SDC)
rename set_driving_cell {}
rename toe_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# timing model
# the neighbour's load comes with the top's own netlist too
set_drive 0 [all_inputs]
set_load 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name toe_slice_$corner $views/toe_slice_$corner.lib

# abstract and constraints
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/toe_slice.lef
}
puts "corner $corner: model written"
