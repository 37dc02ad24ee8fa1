# One ECO round on the routed design. Timing is repaired against parasitics
# extracted from the routed layout, one file a corner; the new and resized
# cells are legalised with every other cell held; only the nets whose pins
# changed lose their wires and are routed again. Writes 6_1_fill.odb and
# 6_1_fill.sdc of its own flow variant, from which the final stage runs.
#
# TOE_ECO_DB          routed database (fill included)
# TOE_ECO_SPEF_SLOW, TOE_ECO_SPEF_FAST  parasitics of that database
# TOE_ECO_SDC         constraints (the flow's: scan enable free)
# TOE_ECO_STEPS       any of design setup hold, in that order
# TOE_ECO_SETUP_MARGIN, TOE_ECO_HOLD_MARGIN  in ps
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOE_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOE_ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set spef $::env(TOE_ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]

proc eco_report {when} {
  puts "eco $when: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps,\
    TNS [format %.1f [sta::total_negative_slack -min]] ps"
}

# each instance's master, place and orientation
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# each signal net's pins, with their cells' master and place
proc eco_nets {cells} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins "$name/[[$iterm getMTerm] getName] [dict get $cells $name]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

eco_report before
set steps $::env(TOE_ECO_STEPS)
if {$steps eq ""} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco done: no steps, database unchanged"
  exit
}
set before [eco_cells]
set old_nets [eco_nets $before]

remove_fillers
global_route -start_incremental
if {"design" in $steps} {
  repair_design
}
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $::env(TOE_ECO_SETUP_MARGIN) -repair_tns 100
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(TOE_ECO_HOLD_MARGIN)
}

# only new and resized cells move in legalisation
set held {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells, [llength $held] held"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires
set new_nets [eco_nets [eco_cells]]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq [dict get $new_nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
if {$changed == 0 && $rerouted == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco done: nothing to repair, database unchanged"
  exit
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# estimate only: the new wires have no extracted parasitics yet
estimate_parasitics -global_routing
eco_report "after (global route estimate on the rerouted nets)"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco done"
